r39: layout of the 1.0 GHz grade (level ``fmu_fast``)
=====================================================

The RTL of version 2.2, synthesized with the fast grade's constraints
(``constraints/fast``: core clock 1,000 ps, ``clk_axi`` 2,000 ps, scan shift
10 ns, the specification's port budgets unscaled), hardened with ``make
GRADE=fast`` from ``build/fast``. Each trial below went to a folder of its
own; every figure names the trial that made it. The trials ran at 5, 6 or 8
threads. The flow's results do not depend on the count here: the 880 MHz
layout rebuilt at 2 threads (``make NUM_CORES=2 port-windows``, which
rebuilt ``build/flow`` after the hook changes of this version) gave the same
final DEF as at 8 threads (MD5 7246ad53...), and so did a rebuild at 8
threads into a folder of its own.

Outline
-------

On the outline of the 880 MHz grade the plan reads the fast netlist at
52.02% with the spare cells, above the window of the floorplan check. By the
rule of version 2.0 (the smallest outline of aspect 1.300 that reads 52.0%
or less) it takes the next outline: 471 rows of 3,085 sites, a core of
166.59 x 127.17 um and a die of 170.91 x 131.49 um (22,473 um², goal at most
22,700 um²). The floorplan check of ``make GRADE=fast ci-flow`` read::

      utilization at the floorplan 51.66% without spares (51322 instances, core 166.59 x 127.17 um)
    pass: utilization at the floorplan 51.80% with 280 spare cells of 31.13 um2, within 51.8% to 52.0%

The bump phase stays at the die's centre: the VDD pad centre moves to
(10.455, 3.245) um, the pad column at x = 85.455 um and the centre midway
between a VDD and a VSS pad row. Pin sides and layers, the macro columns in
the gaps of the bump field, the macro pin-edge step, the grid, the spare
cells and the scan chains are those of version 2.0 (``flow/config.mk``, one
block under ``GRADE=fast``).

S3 at the slot table's clock gates
----------------------------------

Run r35 (trial C) missed S3 by 12.8 ps at 10 endpoints, all at the enables
of the slot table's sixteen clock gates (``ICGx1_ASAP7_75t_R``). Their clock
pins arrived at 131.4 ps against 241.3 ps at the launching flip-flop, and the
gate's setup was 70.1 ps. The tree builder clocks a gate early by the
latency of the branch behind it (the gate and one buffer driving its 32
flip-flops), and the enable then loses that lead and the setup time.

A scratch tree on trial C's placed database (``clock_tree_synthesis`` with
the flow's arguments, no repair, the fast grade's functional constraints,
placement estimates) compared the gate cells. The figures are the gate's
clock arrival and its enable slack before repair, gate 0:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Gate cell
     - Clock pin (ps)
     - Enable slack (ps)
     - Worst enable slack of the 16
   * - ``ICGx1_ASAP7_75t_R`` (as synthesized)
     - 141.1
     - -139.5
     - -156.4
   * - ``ICGx1_ASAP7_75t_SL`` (same footprint)
     - 172.0
     - -91.5
     - -111.1
   * - ``ICGx5_ASAP7_75t_SL`` (wider)
     - 171.7
     - -95.1
     - -102.2

The SLVT gate of the same footprint gains about 45 ps at each enable, from a
shorter setup time and a shorter branch, with no cell moved. The wider gate
still gets a buffer behind it and gains no more. ``flow/gate_vt.tcl`` swaps
the sixteen gates after the floorplan (``CLOCK_GATE_FAST_PATTERN``,
``CLOCK_GATE_FAST_MASTER``), under ``GRADE=fast`` only. No logic changed.

On the final layout the worst S3 path ends at such a gate with +33.7 ps: the
gate's clock arrives at 172.3 ps against 283.1 ps at the launching
flip-flop, so the lead is still about 110 ps, and the setup time is 30.9 ps
where it was 70.1 ps. The gain on the final layout is therefore the shorter
setup time; the later clock pin seen on the scratch tree is matched by a
later tree as a whole.

Power
-----

The first layout with the gate swap and the trial's repair (``set_opt_config
-effort high -area_per_period 10``, setup margin 10 ps, tree of BUFx4,
BUFx8 and BUFx12f) met timing, but drew 50.90 mW at TT against the goal of
50.5 mW (``signoff run signoff/fmu_fast.toml --only
slack,clocks,electrical,power,ir,goals,corners,parasitics``; setup +48.7 ps,
hold +9.8 ps). Version 2.2's 44.43 mW scaled by the clock ratio, with the
macros' Liberty leakage (1.55 mW) unscaled, is about 50.3 mW, so the goal
leaves little beyond equal energy a cycle. By cell class (``make
power-breakdown``) logic drew 6.14 mW against 5.57 mW for version 2.2
scaled; clock tree, flip-flops and gates matched the scaling.

Each trial below rebuilt from the floorplan with one change and was judged by
``signoff run --only power,slack`` on its own configuration copy (the same
limits and feed points, the trial's files):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Trial
     - Power (mW)
     - Setup (ps)
     - Hold (ps)
     - Logic / clock tree (mW)
   * - first layout (area priced low, tree with BUFx12f)
     - 50.898
     - +48.7
     - +9.8
     - 6.14 / 4.73
   * - as first, power recovery on 50% of the positive-slack paths after the tree's repair
     - 50.82
     - +46.3
     - +10.3
     - 6.07 / 4.74
   * - repair of the 880 MHz grade (``FAST_REPAIR=0``)
     - 51.04
     - +40.3
     - +9.9
     - 5.87 / 5.12
   * - ``-effort high`` with area at its stock price
     - 50.599
     - +44.0
     - +9.5
     - 5.88 / 4.72
   * - as the last, with power recovery on 50%
     - 50.55
     - +40.4
     - +9.6
     -
   * - ``-effort high``, tree of BUFx4 and BUFx8 only
     - 50.20
     - +39.4
     - +9.9
     -
   * - as the last, with power recovery on 50%
     - 50.199
     - +36.6
     - +9.3
     -

Power recovery (``repair_timing -recover_power``) resized some 11,000
cells for less than 0.1 mW, and 50% and 100% gave the same layout, so it is
not used. The flow's own recovery step at global route stopped on a power
report that needs a scene named, so recovery was tried in the tree's hook
only. The BUFx12f buffers drew 2.56 mW of the tree's 4.7 mW (279 cells).
Without them the tree's insertion delay at SS is 295.0 ps against the limit
of 350 ps. The fast grade takes ``-effort high`` and the tree of BUFx4 and
BUFx8 (``flow/config.mk``).

The stage power of the tree's stage (``make GRADE=fast stage-power``) could
not be used: the bench fails on the netlist in four states, since the
AXI4-Lite ready and valid flip-flops are unknown from power-up until the
first ``clk_axi`` edge (see the README's open items).

Path groups of the chosen layout
--------------------------------

``make GRADE=fast path-groups PATH_GROUP_STAGE=S`` at SS with the functional
constraints of the grade: ideal clocks at placement, the propagated tree
from the tree's stage on, placement estimates at the tree's stage, the global
route's at global route and the flow's extracted SPEF at the final layout.
WNS in ps (TNS where negative):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13

   * - Group
     - Placement
     - Tree
     - Global route
     - Final
   * - axi_port
     - +389.3
     - +279.8
     - +288.3
     - +287.8
   * - disp_ready_bit27
     - +134.0
     - +81.6
     - +99.8
     - +106.4
   * - block_reset
     - +215.7
     - +203.1
     - +220.7
     - +222.5
   * - clock_crossing
     - -19.9 (-24.2)
     - +81.6
     - +99.8
     - +106.4
   * - s2_macro_read
     - +372.2
     - +404.7
     - +402.4
     - +389.8
   * - intake
     - -29.1 (-29.1)
     - +41.8
     - +30.9
     - +49.8
   * - route
     - +2.2
     - +47.1
     - +54.0
     - +73.2
   * - s2_read
     - +125.7
     - +83.5
     - +126.6
     - +104.5
   * - s3_merge
     - -45.0 (-1,356.8)
     - +7.6
     - +13.1
     - +33.7
   * - retire
     - -18.2 (-76.1)
     - +39.6
     - +42.0
     - +57.9
   * - counters
     - +48.1
     - +64.0
     - +86.3
     - +104.1
   * - scan_path
     - +342.1
     - +264.0
     - +224.9
     - +236.9
   * - other
     - +168.4
     - +114.8
     - +132.3
     - +143.0

The placement column is before the tree's repair, with ideal clocks and
35 ps of uncertainty. Worst paths by stage:

* Placement: ``u_pipe.u_readback.merge_quad[301]`` to
  ``u_pipe.u_slot_table.used[7]`` (-45.0 ps), then ``merge_hit[0]`` to
  ``u_pipe.u_update.history_entry[228]``.
* Tree: ``u_pipe.u_update.history_entry[163]`` to the enable of
  ``u_pipe.u_slot_table.g_flags[13].u_gate/u_icg`` (+7.6 ps).
* Final: ``u_pipe.u_readback.merge_quad[297]`` to the enable of
  ``g_flags[10].u_gate/u_icg`` (+33.7 ps); intake ``last_prim[1]`` to
  ``last_ok`` (+49.8 ps); retire ``disp_ready`` to ``u_retire.credits[2]``
  (+57.9 ps).

The hold ECO inserted 39 cells; the flow's own timer then read setup
+36.19 ps at SS and hold +12.02 ps at FF.

Clock tree and cells
--------------------

``make GRADE=fast clocks`` (flow SPEF):

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 18 18 18

   * - Corner
     - Clock
     - Sinks
     - Insertion (ps)
     - Earliest (ps)
     - Skew (ps)
   * - SS
     - clk
     - 10,876
     - 295.0
     - 250.7
     - 44.3
   * - SS
     - clk_axi
     - 80
     - 279.4
     - 275.8
     - 3.5
   * - TT
     - clk
     - 10,876
     - 214.5
     - 185.0
     - 29.4
   * - FF
     - clk
     - 10,876
     - 169.5
     - 146.4
     - 23.1

``make GRADE=fast vt_mix``: cells 9,000.6 um², taps 129.3 um², macros
2,996.2 um², 57.2% of the core routed. 59,601 logic cells: LVT 6,122,
RVT 40,872, SLVT 12,607. SLVT is 21.2% of the logic cells, 19.7% of the
64,048 placed instances without fill and decap, and 9.9% of all 127,707
instances; the limit of 32% of instances is judged on the first, the
largest share.
