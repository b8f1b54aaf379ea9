r36: the bench of version 2.2 and its eight mutant draws
========================================================

Commit 966937e holds the RTL of version 2.2 (the AXI4-Lite side timed over
whole ``clk_axi`` periods, 687dd3c) and its bench. The bench follows the
changed rules of *Fragment merging unit interface*, section Resets: the
ready and valid outputs close at the first ``clk_axi`` edge that samples
``axi_aresetn`` low, a handshake on that edge is abandoned, and with
``rst_n`` they close at the last ``clk_axi`` edge before the clock stops.
Five directed cases (``resets_edge``, ``resets_core_edge``,
``resets_inside``, ``resets_late`` and ``resets_minimum``) follow the reset
run through ``+then`` (*Fragment merging unit test plan*, section AXI4-Lite
resets of version 2.2). The unchanged bench of version 2.1 failed three runs
on the new RTL, each on the check of the outputs while the reset holds.

The partial sign-off ran on that commit::

    signoff run signoff/fmu.toml --only lock,design,bench,coverage -j 4

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 21 s
    PASS  bench        15 of 15 items passed, 66 s
    PASS  coverage     3 of 3 items passed, 68 s
    figures: bench_quads_per_lane_cycle=1 bench_latency_cycles=9

Lines and branches are both at 100%, and the twelve runs take 4.0 s of
simulation (``rtl_simulation_s``). Each new case was first run alone
against the RTL of version 2.1 and against copies of the new RTL with one
change each (the AXI4-Lite reset from the pending reset alone, the outputs
closed from the second reset stage, the release count started at one, the
pending reset cleared one core edge early). Every case failed on at least
one of them, and the test plan names the message of each.

Each of the eight draws ran with ``--only mutants``, its seed and an output
folder of its own, two at a time with ``-j 2`` or ``-j 3``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Draw
     - Version 2.1 (r33)
     - Version 2.2 (this run)
     - Survivors
   * - default
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 23, 106
   * - ``--seed 1``
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - none
   * - ``--seed 2``
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 5
   * - ``--seed 3``
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 8, 17
   * - ``--seed 4``
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30
   * - ``--seed 5``
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 4
   * - ``--seed 6``
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 1, 2, 17
   * - ``--seed 7``
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 96

Every draw meets the figures of version 2.1 for its seed, and the
survivors are the mutants of version 2.1 at the same places. Only
``--seed 3`` 17 (``~axi_hold`` stuck at 1 in ``flush_take``) lies in logic
whose meaning changed: ``axi_hold`` is now set through the block reset and
cleared at the first ``clk_axi`` edge after it. The other survivors lie in
the pipeline and the pending buffer, whose RTL did not change, so their
decisions of version 2.1 stand (test plan, Survivors of the eight draws).

The draws place 33 mutants in the reset control, the AXI4-Lite slave and
the flush request of ``fmu.sv``. Thirty are caught, most by the latency,
flush, axi and reset runs, two are proved equivalent, and ``--seed 3`` 17
survives. ``--seed 3`` 11 (the pending reset
stuck at 0) and ``--seed 7`` 3 (the synchronizer's first stage inverted)
are caught by the reset run with the new cases. ``--seed 1`` 100 (the
pending reset ignored in the output-open term) and ``--seed 3`` 10 (the
read-accept term of ``read_ready`` stuck at 1) were proved equivalent by
the sign-off's own check.

The block-level flush miter of ``--seed 3`` 17 was restated for the new
reset logic and run again with ``python3 formal/route_proofs.py --only
c_seed3_m17,control_c`` (output folder outside the repository)::

    c_seed3_m17            smtbmc Yices, depth 1   1,802 s   undecided (induction step timed out)
    control_c_short_reset  abc bmc3, depth 16        350 s   FAIL at step 14 on axi_rdata, trace
    control_c_power_up     abc bmc3, depth 10        259 s   FAIL at step 8 on axi_rdata, trace

The proof is not a pass, so the mutant stays listed with its argument (test
plan, Flush miter of version 2.2). The ``axi_aresetn`` rule that version
2.1 assumed is no longer needed. The miter now assumes the minimum length
of ``rst_n`` and the power-up rule of the interface specification, and
each control, which drops one of them, shows the extra flush at
``axi_rdata``. Two earlier forms of the lemmas failed the induction step on
unreachable states within 4 minutes and were corrected.

Not run here: the whole sign-off (run r37) and the proofs of the survivors
whose RTL did not change (``make validity-proofs``, ``make
slot-table-proof`` and the route stage miters cover only the pipeline).
