r23: whole sign-off of version 1.4
==================================

``signoff run signoff/fmu_metal.toml --record`` ran on the layout of the
metal-only round (r22) with the bench of commit 8ad797d, which holds the
dispatch-held cases (r20) and the write-queue case (r21). It took 28 min
and wrote the configuration's figures to ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 244 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  gatesim      24 of 24 items passed, 597 s
    PASS  mutants      2 of 2 items passed, 690 s
    OPEN  ir           0 of 2 items passed, 708 s
            fail drop/VDD: 3.7817 % (at most 2.5), 26.5 mV at clkbuf_leaf_72_clk (29.106, 127.71)
            fail drop/VSS: 3.3847 % (at most 2.5), 23.7 mV at hold11952 (2.457, 41.58)
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fmu_metal (not signed off): 29 passed; open: ir; not applicable: antenna, levels, faults, record

The final DEF has the MD5 dd679ca19d3fda20ef3149d284ed4e1e, as in r22.

.. list-table::
   :header-rows: 1

   * - Figure
     - Version 1.3 (r18)
     - Version 1.4 (r23)
   * - Setup, func at SS (ps)
     - +20.1
     - +20.1
   * - Hold, shift at FF (ps)
     - +4.4
     - +4.6
   * - Power at TT on the workload (mW)
     - 44.40
     - 44.40
   * - Cells added, removed, resized, moved
     - 840, 0, 1, 0 (against version 1.2)
     - 0, 0, 0, 0 (against version 1.3)
   * - Nets rerouted
     - 1,570
     - 9
   * - Bench, coverage (lines, branches)
     - 12 of 12, 100%, 99.4%
     - 12 of 12, 100%, 99.35%
   * - Mutants, default draw (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Gate-level runs (synthesized and final netlist)
     - 24 of 24
     - 24 of 24
   * - Drop, VDD and VSS
     - 3.78%, 3.38%
     - 3.78%, 3.38%

The gate-level runs include the directed cases of bit 27, so the bench
passed on both netlists with dispatch idle, held and ready in one phase.
The only check that is not met is ``ir``, the drop of version 1.2, which
stands in ``signoff/pending`` for ``fmu_metal``.

``make metal-checks metal-test-checks`` on the same DEF passed (utilization
55.0%, straps 21.0% and 23.8% of M6 and M7, clocks at SS, TT and FF, 8
chains with 35 spare flip-flops exempt, scan shift 8 of 8, the reset X
check, the floorplan check with the utilization waiver, and the hold
comparison), and each of its two own checks failed on its bad input. The
views of r22 (``make metal-views``, largest model difference 0.67 ps of
5.39) come from this DEF.
