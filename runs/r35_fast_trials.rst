r35: trials of the 1.0 GHz grade through global route (runs A, B and C)
=======================================================================

The 1.0 GHz grade runs the core clock at 1,000 ps, ``clk_axi`` at 2,000 ps
and scan shift at 10 ns, with the port budgets of the specification
unscaled. Its constraints are in ``constraints/fast`` and ``make GRADE=fast``
builds its flow into a folder of its own. Each run went from synthesis
through global route on the outline, grid, bump phase and spare cells of
version 2.0, and ``make GRADE=fast path-groups`` grouped the worst setup
path into every endpoint at SS, with on-chip variation, uncertainty, the
propagated tree and wires estimated from the global route
(``scripts/path_groups.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 10 20 30 40

   * - Run
     - Commit and RTL
     - Settings
     - Command
   * - A
     - e7ce68d, RTL of version 2.1
     - flow of version 2.0
     - ``make GRADE=fast FAST_REPAIR=0 NUM_CORES=4 grt``
   * - B
     - e7ce68d, RTL of version 2.1
     - repair of the fast grade: ``set_opt_config -effort high
       -area_per_period 10`` in every stage, setup margin 10 ps; the swap
       of threshold voltages is part of every setup repair
     - ``make GRADE=fast NUM_CORES=4 grt``
   * - C
     - 687dd3c with the synchronizer's bound as written in 96ab97f, RTL of
       version 2.2
     - as B
     - ``make GRADE=fast NUM_CORES=6 grt``

A first attempt at A and B had synthesis read the fast grade's constraints
without the shared port settings (``fmu_common.sdc`` lies one folder up,
where synthesis could not read). The synthesis script now may read the
constraints folder (c2973cb), and both runs were repeated. A first attempt
at C bounded the synchronizer's input path by the period of ``clk_axi`` as
a clock property, which synthesis reads as zero. Synthesis then took the
clock as out of reach (missed by 793 ps) and built a slower netlist. The
bound is now written as two core periods, and C was repeated. Only the
repeated runs are reported.

Path groups
-----------

Worst slack, total negative slack and the endpoints that miss, of the
endpoints in each group (ps). A group's endpoint count follows from which
path is the worst into each endpoint, so it moves between runs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Group
     - A
     - B
     - C
   * - AXI4-Lite port paths
     - -61.9, -667.2, 13
     - -69.6, -762.9, 13
     - +383.5, 0, 0
   * - ``disp_ready`` into ``STATUS`` bit 27
     - +85.9
     - +112.5
     - +96.2
   * - Block reset
     - +407.5
     - +129.1
     - +218.5
   * - ``clk_axi`` to ``clk`` and back
     - +127.7
     - +112.5
     - +96.2
   * - S2 scoreboard macro read
     - +422.8
     - +430.2
     - +427.6
   * - Intake
     - +54.3
     - +63.8
     - +68.0
   * - S1 route
     - +29.3
     - +76.0
     - +51.6
   * - S2 read stage, from S1
     - +103.7
     - +160.2
     - +142.5
   * - S3 merge stage
     - -17.5, -220.3, 16
     - +7.2
     - -12.8, -92.6, 10
   * - Retire and dispatch
     - +14.6
     - +48.4
     - +33.3
   * - Counters
     - +69.5
     - +151.6
     - +95.0
   * - SLVT cells of all standard cells
     - 10,805 of 61,700 (17.5%)
     - 12,801 of 62,441 (20.5%)
     - 12,694 of 64,286 (19.7%)
   * - Global route overflow
     - 0 edges
     - 0 edges
     - 0 edges

In A and B the AXI4-Lite group splits into the two sides of the core edge
in the middle of a ``clk_axi`` period: ``axi_aresetn`` into the core flops
of the reset control (A -48.1 ps, B -69.6 ps, 8 endpoints) and those flops
out to the ready and valid outputs (A -61.9 ps, B -45.8 ps, 5 endpoints).
B's worst input path, from its report::

    Startpoint: axi_aresetn (input port clocked by clk_axi)
    Endpoint: u_reset.axi_reset$_DFFE_PP_
                          253.2  253.2   clock network delay (propagated)
                          910.0 1163.2 v input external delay
                                1230.4   data arrival time
                          218.3 1218.3   clock network delay (propagated)
                          -35.0 1183.3   clock uncertainty
                                1160.8   data required time
                                 -69.6   slack (VIOLATED)

The port arrives 910 ps after the ``clk_axi`` edge and the flop captures
1,000 ps after it, so 55 ps are left for 67 ps of buffer, wire and setup.
The stronger repair of B cannot reach this, and the group is changed in the
RTL. Every other group of B is met. ``disp_ready`` into bit 27 has
+112.5 ps at B (the whole core cycle from the port to the ``clk_axi``
register), so it is not short and its structure stays. The S3 group, short
by 17.5 ps in A, meets in B.

Run C, on the RTL of version 2.2, times every AXI4-Lite port path over a
whole ``clk_axi`` period (109 endpoints from ``clk_axi`` registers or to
them, +383.5 ps) and bounds the synchronizer's input to two core periods
(+650.6 ps into ``u_reset.aresetn_sync_meta``). Apart from that bound
path, no path from an AXI4-Lite port ends at a core flop, and no core flop
drives an AXI4-Lite output. The
other groups are as in B within the noise of a new netlist, except S3,
which misses by 12.8 ps at 10 endpoints::

    Startpoint: u_pipe.u_readback.merge_hit[3]$_DFFE_PP_
    Endpoint: u_pipe.u_slot_table.g_flags[0].u_gate/u_icg
                            1048.1   data arrival time
                     1000.0 1000.0   clock clk (rise edge)
                      131.4 1131.4   clock network delay (propagated)
                      -35.0 1096.4   clock uncertainty
                      -70.1 1035.3   library setup time
                             -12.8   slack (VIOLATED)

Every group is within 50 ps of the period at C, so none is restructured
further in version 2.2. The S3 misses all end at the enables of the slot
table's clock gates, whose clock arrives about 120 ps before that of the
flip-flops (131 ps against about 250 ps) and which need 70 ps of setup.
The lever for version 3.0 is the clock tree at those 16 gates (their clock
pins balanced later, as the flip-flops behind them) before any change of
logic.

Not checked here: hold, the scan shift mode, detailed routing, power and
drop. The trials stop at global route, and the fast grade's sign-off
configuration joins with version 3.0.
