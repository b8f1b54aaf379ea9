r46: the pressure edge case
===========================

Commit 820dceb adds the bench case ``slot_pressure_edge`` to the
``overdraw`` run (*Fragment merging unit test plan*, sections Slot closing
cases and The pressure level). The RTL and both layouts are those of
version 3.1. Commit 0a75bb5 changes only the case's closing progress line.

The function checks of both levels ran on commit 820dceb, each with an
output folder of its own::

    signoff run signoff/fmu.toml --only lock,design,bench,coverage,mutants --out build/r46_fmu
    signoff run signoff/fmu_fast.toml --only lock,design,bench,coverage,mutants --out build/r46_fast

Level ``fmu``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 36 s
    PASS  coverage     3 of 3 items passed, 42 s
    PASS  mutants      2 of 2 items passed, 202 s
            note: survivor 23 (all): rtl/fmu_merge.sv:255: ...
            note: survivor 106 (control): rtl/fmu_merge.sv:264: ...
    figures: bench_workload_strips_end_ns=5164 bench_quads_per_lane_cycle=1 bench_latency_cycles=9
    SIGNOFF PARTIAL fmu (not signed off): 5 passed; not run: gatesim, ...

Level ``fmu_fast``::

    PASS  bench        15 of 15 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 42 s
    PASS  mutants      2 of 2 items passed, 210 s
    figures: bench_workload_strips_end_ns=4546 bench_quads_per_lane_cycle=1 bench_latency_cycles=9
    SIGNOFF PARTIAL fmu_fast (not signed off): 5 passed; not run: gatesim, ...

On both levels: lines 948 of 948 and branches 309 of 309 covered; mutants
of the default draw 29 of 30 (2 more proved equivalent) and 19 of 20 (1
more), with the survivors 23 and 106 of version 3.1. The twelve runs took
5.2 s and 5.3 s of simulation (``rtl_simulation_s``).

The ring pressure level
-----------------------

The bench was also built in Verilator, with the sign-off command's build
options, on copies of the RTL with one change each in
``fmu_slot_table.sv``, and every run of ``design.json`` was run with
``+verilator+seed+1``. A run fails when it does not end with ``BENCH PASS``
or exits non-zero.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Change (line)
     - Bench
     - Result
   * - ``ring_low = occupied > 9'd239`` (88)
     - of 53e938b
     - all twelve runs pass
   * - the same
     - of 0a75bb5
     - ``overdraw`` fails: ``[16202] ERROR pressure edge: ring holds 232
       slots, expected all 240 open slots to stay with 16 free``, then
       the eight head records ``merged 0, the case requires 1``; 9 errors
   * - none
     - of 820dceb
     - all twelve runs pass
   * - ``ring_low = occupied > 9'd241`` (88)
     - of 820dceb
     - ``overdraw`` fails in ``slot_head_pressure``
   * - ``ring_short`` at ``> 10'd255`` (89)
     - of 820dceb
     - ``overdraw`` fails in ``route_held_read``
   * - ``ring_short`` at ``> 10'd257`` (89)
     - of 820dceb
     - ``overdraw``, ``tile_end``, ``collide`` and ``timeout`` fail

These copies were simulated only; no layout, gate-level run or further
mutant draw was made for them. The other seven mutant draws were not run on
this bench.
