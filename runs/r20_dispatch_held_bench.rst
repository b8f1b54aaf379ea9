r20: the bench of version 1.4, STATUS bit 27 and a flush request at a pass
==========================================================================

The bench of version 1.3, run unchanged on the RTL of version 1.4, failed
three of its twelve runs. Every ``STATUS`` read with a beat held at the
dispatch port set bit 27, which that bench still took as reserved::

    [582] ERROR STATUS reserved bits set: 0c0000e4      (collide)
    [780] ERROR STATUS reserved bits set: 0c0000e9      (overdraw)
    [6234] ERROR STATUS reserved bits set: 0c0000e7     (timeout, then flush)

The bench in ``eco/dispatch_held.patch`` now models the bit. The reference
model follows the dispatch port in every core cycle, leaves out a cycle on
whose closing edge the block reset acts, and gives each read the OR of the
two core cycles of its ``clk_axi`` period. Every ``STATUS`` read of every
run is compared with it. The directed cases of *Fragment merging unit test plan*,
section Dispatch held (version 1.4), run after the ``axi`` run (``+then=dispatch_held`` in
``eco/design_metal.json``), because the sign-off command allows twelve runs
and the bench has twelve.

The flush run gets the case that version 1.3 left unreached: a second flush
request taken in the very cycle in which a waiting flush acts. The merge
stage waits on a full ring, and the bench finds the cycle in which it passes
from ``rast_ready``, which rises after the edge at which the stage passes
when runs of one quad wait behind it up to the skid buffer. Empty groups
behind the waiting run did not hold ``rast_ready`` low, so the case offers
runs of one quad. The stage passed 2 cycles after ``disp_ready`` rose, and
the second of three trials took the request in the pass cycle::

    [15631] flush: dispatch from cycle 15624, merge stage passed in cycle 15626, second request taken in 15626

The flush logic of version 1.3 closes the run behind, as the interface
gives. A copy in which ``flush_waiting`` loads a new request only while no
flush waits leaves that run open, and fails in that trial alone.

The case first ran in the middle of the flush run. Mutant 13 of the
``--seed 1`` draw (a forwarding hit of the second history stage inverted)
then survived, because the later cases drew other random stimulus and the
end of a pass no longer met it. With the case moved to the end of the run,
the draw catches 13 again at the end of a pass. That catch rests on random
stimulus.

A loop in the case whose condition read a counter that its body, which
waits on the clock, increased left the counter at its old value after the
loop in the local Verilator build, although the body saw the new value. The case now tests
the counter inside the loop.

Result (``signoff run signoff/fmu_metal.toml --only
lock,design,bench,coverage,mutants -j 4``, out folder
``/var/cache/so_metal_func``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  bench        15 of 15 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 80 s
    PASS  mutants      2 of 2 items passed, 334 s
    figures: bench_quads_per_lane_cycle=1 bench_latency_cycles=9

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench of version 1.3
     - Bench of version 1.4
   * - Runs passed on the RTL of version 1.4
     - 9 of 12
     - 12 of 12
   * - Cycles of the ``axi`` run and of the flush run, each bench on the
       RTL of its own version
     - 4,388 and 13,981
     - 7,858 and 16,789
   * - CPU time of the twelve runs, the same way (local Verilator build)
     - 2.0 s
     - 3.1 s
   * - Coverage, lines and branches
     - not run
     - 100% (945), 99.35% (306 of 308)
   * - Mutants, default draw, all and control
     - not run
     - 29 of 30, 19 of 20
   * - Mutants, ``--seed 1``
     - not run
     - 29 of 30, 19 of 20

The default draw holds no mutant of the OR that forms the bit or of bit 27
of the read value, only mutant 4, ``~disp_ready`` inverted at the stall
register's data input, which also feeds the bit. The ``bank`` run catches
it. The mutants check was then run with ``--seed 1`` to ``--seed 7``, each
into its own folder (``/var/cache/so_metal_func_seed1`` and so on). Only
``--seed 7`` holds a mutant of the field, 9, ``~disp_ready`` stuck at 0 in
the OR, and the ``axi`` run with the directed cases catches it::

    9,all,caught,"test=axi,start=axi,verilator+rand+reset+2,then=dispatch_held",".../fmu_counters.sv:63: '~disp_ready' stuck at 0, in the logic of u_axi.dispatch_held"

The draws of ``--seed 3``, ``--seed 4`` and ``--seed 6`` catch 25 of 30
over all modules, under the limit of 26. Their survivors lie in logic of
versions 1.2 and 1.3 only, and were not answered in this run.

Not checked: the bench on the synthesized or the routed netlist
(``gatesim``), so the scan shift case has run only on the RTL, where no
chain exists. No beat is held through ``axi_aresetn`` alone.
