r33: the bench of version 2.1 and its eight mutant draws
=========================================================

Commit ff4148f adds twelve directed cases to the bench, chained through
``+then`` on six runs (*Fragment merging unit test plan*, sections Slot
closing cases and Route, data path and register cases). Each case was
written for a survivor of run r31 that can change a port or a register
that software reads, and each was first seen to fail on a bench built from
the mutated netlist of its draw with that mutant selected. The RTL is that
of version 2.0. The partial sign-off ran on that commit::

    signoff run signoff/fmu.toml --only lock,design,bench,coverage -j 4

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 27 s
    PASS  bench        15 of 15 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 77 s
    figures: bench_quads_per_lane_cycle=1 bench_latency_cycles=9

The bench check's 75 s include the Verilator build on a loaded machine. The
twelve runs take 4.6 s of simulation (1.5 s in version 2.0), most of it the
65,575 idle cycles of ``route_idle_limit``. Then each of the eight draws ran
with ``--only mutants``, its seed and an output folder of its own, two to
four at a time.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Draw
     - Version 2.0 (r25, r31)
     - Version 2.1 (this run)
     - Survivors left
   * - default
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 23, 106
   * - ``--seed 1``
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - none
   * - ``--seed 2``
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 5
   * - ``--seed 3``
     - 27 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 8, 17
   * - ``--seed 4``
     - 26 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 30
   * - ``--seed 5``
     - 28 of 30, 18 of 20
     - 29 of 30, 20 of 20
     - 4
   * - ``--seed 6``
     - 26 of 30, 19 of 20
     - 27 of 30, 20 of 20
     - 1, 2, 17
   * - ``--seed 7``
     - 28 of 30, 18 of 20
     - 30 of 30, 19 of 20
     - 96

Coverage went from 99.35% of branches (306 of 308) to 100% (308 of 308):
``route_strobes`` writes ``IDLE_TIMEOUT`` with the upper byte strobe low,
and ``route_idle_limit`` holds the idle count at its limit. Lines stay at
100% (945 of 945). Throughput and latency are unchanged.

Fifteen of the 26 survivors of run r31 are caught, each by the run that
carries its case, as ``mutants.csv`` of each draw names it:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run that fails
     - Mutants (draw, number)
   * - ``overdraw`` with its cases
     - 2, 6; 4, 24; 4, 26; 5, 103; 7, 29
   * - ``tile_end`` with its cases
     - 4, 22; 4, 102; 5, 97; 6, 98; 7, 21; 7, 103
   * - ``wrap`` with ``route_row_validity``
     - 3, 0; 3, 96
   * - ``random`` seed 1 with ``route_forwarding``
     - 6, 14
   * - ``axi`` with its cases
     - 5, 17

No draw lost a catch, and no new survivor appeared. The eleven survivors left
change no output by the readings in the test plan. The proofs of run r32
decide some of them; the others stay listed with their argument (test plan,
section Survivors of the eight draws).

The bench check's time is over the 40 s that the sign-off's guidance gives
for all runs together only because it includes the build. The runs
themselves take under 5 s.
