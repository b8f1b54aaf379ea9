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
or less) it first took the next of version 2.0's steps: 471 rows of 3,085
sites, a die of 170.91 x 131.49 um, VDD pad centre at (10.455, 3.245) um.
With the trial's repair settings the floorplan check of ``make GRADE=fast
ci-flow`` read there::

      utilization at the floorplan 51.66% without spares (51322 instances, core 166.59 x 127.17 um)
    pass: utilization at the floorplan 51.80% with 280 spare cells of 31.13 um2, within 51.8% to 52.0%

The floorplan stage repairs timing with the grade's repair settings, so the
change of those settings for power (below) moved the netlist at the
floorplan. The first CI run of the fast grade's flow (commit 72d5adf, clean
clone) then failed the check on that outline::

    FAIL: utilization at the floorplan 51.66% with 280 spare cells of 31.13 um2, outside 51.8% to 52.0%

On the 880 MHz grade's outline (470 rows of 3,079 sites) the same netlist
reads 52.01%, above the window. The outline was sized again: 470 rows of
3,080 sites (aspect 1.3004, so 1.300 to the rule's three places) is the
smallest outline of aspect 1.300 that reads 52.0% or less, a core of
166.32 x 126.9 um and a die of 170.64 x 131.22 um (22,391 um², goal at most
22,700 um²)::

      utilization at the floorplan 51.85% without spares (51317 instances, core 166.32 x 126.90 um)
    pass: utilization at the floorplan 52.00% with 280 spare cells of 31.13 um2, within 51.8% to 52.0%

The bump phase stays at the die's centre: the VDD pad centre at (10.32,
3.11) um, a pad column at x = 85.32 um and the centre midway between a VDD
and a VSS pad row. Pin sides and layers, the macro columns in the gaps of
the bump field, the macro pin-edge step, the grid, the spare cells and the
scan chains are those of version 2.0 (``flow/config.mk``, one block under
``GRADE=fast``). Run r40 signed off the layout on 471 rows of 3,085 sites;
run r41 signs off the final layout on 470 rows of 3,080 sites.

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

On the final layout (470 rows of 3,080 sites) the worst S3 path ends at
such a gate with +43.6 ps: the gate's clock arrives at 188.6 ps against
280.9 ps at the launching flip-flop (``u_pipe.u_slot_table.head_seen[1]``),
a lead of 92 ps, and the setup time is 38.0 ps where it was 70.1 ps. On the
layout on 471 rows the lead was 111 ps and the setup 30.9 ps (+33.7 ps).
Most of the gain is the shorter setup time; the later clock pin seen on the
scratch tree is partly matched by a later tree as a whole.

Power
-----

The first layout (471 rows) with the gate swap and the trial's repair (``set_opt_config
-effort high -area_per_period 10``, setup margin 10 ps, tree of BUFx4,
BUFx8 and BUFx12f) met timing, but drew 50.90 mW at TT against the goal of
50.5 mW (``signoff run signoff/fmu_fast.toml --only
slack,clocks,electrical,power,ir,goals,corners,parasitics``; setup +48.7 ps,
hold +9.8 ps). Version 2.2's 44.43 mW scaled by the clock ratio, with the
macros' Liberty leakage (1.55 mW) unscaled, is about 50.3 mW, so the goal
leaves little beyond equal energy a cycle. By cell class (``make
power-breakdown``) logic drew 6.14 mW against 5.57 mW for version 2.2
scaled; clock tree, flip-flops and gates matched the scaling.

Each trial below, on 471 rows of 3,085 sites, rebuilt from the floorplan with one change and was judged by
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

Path groups of the final layout
-------------------------------

``make GRADE=fast path-groups PATH_GROUP_STAGE=S`` at SS with the functional
constraints of the grade, on the final layout (470 rows of 3,080 sites):
ideal clocks at placement, the propagated tree from the tree's stage on,
placement estimates at the tree's stage, the global route's at global route
and the flow's extracted SPEF at the final layout. WNS in ps (TNS where
negative):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13

   * - Group
     - Placement
     - Tree
     - Global route
     - Final
   * - axi_port
     - +378.6
     - +283.8
     - +294.2
     - +296.3
   * - disp_ready_bit27
     - +108.9
     - +72.4
     - +84.0
     - +85.0
   * - block_reset
     - +238.9
     - +198.2
     - +223.8
     - +241.9
   * - clock_crossing
     - +108.9
     - +72.4
     - +84.0
     - +85.0
   * - s2_macro_read
     - +389.6
     - +409.6
     - +402.1
     - +404.7
   * - intake
     - -70.7 (-70.7)
     - +49.5
     - +49.3
     - +57.4
   * - route
     - -82.3 (-136.2)
     - +49.5
     - +61.5
     - +70.6
   * - s2_read
     - +142.6
     - +131.3
     - +101.1
     - +114.7
   * - s3_merge
     - -143.0 (-153,634.7)
     - +31.8
     - +28.4
     - +43.6
   * - retire
     - -17.0 (-85.2)
     - +36.5
     - +30.4
     - +53.2
   * - counters
     - +36.3
     - +67.7
     - +69.5
     - +72.5
   * - scan_path
     - +339.9
     - +252.0
     - +244.5
     - +248.6
   * - other
     - +144.7
     - +145.4
     - +156.7
     - +157.0

The placement column is before the tree's repair, with ideal clocks and
35 ps of uncertainty. Worst paths by stage:

* Placement: ``u_pipe.u_readback.merge_hit[3]`` to
  ``u_pipe.u_slot_table.used[7]`` (-143.0 ps); intake ``u_skid.out_data[630]``
  to ``u_pipe.u_intake.last_ok`` (-70.7 ps); route ``u_skid.out_data[532]``
  to ``u_pipe.u_route.route_quad[154]`` (-82.3 ps).
* Tree: ``u_pipe.u_update.history_entry[87]`` to the enable of
  ``u_pipe.u_slot_table.g_flags[0].u_gate/u_icg`` (+31.8 ps).
* Global route: the same start to the enable of ``g_flags[10]`` (+28.4 ps).
* Final: ``u_pipe.u_slot_table.head_seen[1]`` to the enable of
  ``g_flags[12].u_gate/u_icg`` (+43.6 ps); intake ``u_skid.out_data[236]``
  to ``last_ok`` (+57.4 ps); retire ``u_retire.ring_head[1]`` to the
  enable of ``clockgate$_683`` (+53.2 ps).

The hold ECO inserted 88 cells; the flow's own timer then read setup
+43.61 ps at SS and hold +12.01 ps at FF. On the layout on 471 rows the
final S3 group read +33.7 ps, intake +49.8 ps and retire +57.9 ps.

Clock tree and cells
--------------------

``make GRADE=fast clocks`` on the final layout (flow SPEF):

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
     - 313.8
     - 267.8
     - 46.0
   * - SS
     - clk_axi
     - 80
     - 283.0
     - 278.4
     - 4.6
   * - TT
     - clk
     - 10,876
     - 231.3
     - 198.4
     - 32.9
   * - FF
     - clk
     - 10,876
     - 186.6
     - 160.6
     - 26.0

``make GRADE=fast vt_mix`` on the final layout: cells 8,871.1 um², taps
129.2 um², macros 2,996.2 um², 56.8% of the core routed. 57,633 logic cells:
LVT 6,912, RVT 40,765, SLVT 9,956. SLVT is 17.3% of the logic cells, 16.0%
of the 62,075 placed instances without fill and decap, and 7.9% of all
125,990 instances; the limit of 32% of instances is judged on the first, the
largest share. (The layout on 471 rows: 21.2%, 19.7% and 9.9%.)
