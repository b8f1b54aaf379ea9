r37: whole sign-off of version 2.2
==================================

The RTL of version 2.2 (966937e) hardened again as level ``fmu`` with the
flow, grid, bump rule and spare cells of version 2.0, from a build folder
at 8 threads.

Outline. The floorplan check read 52.10% with the spare cells on the
outline of version 2.0 (469 rows of 3,072 sites; 51.95% without). The
netlist is 0.4% larger than that of version 2.1 after synthesis (9,887.5
against 9,848.9 um² in the synthesis estimate), with two fewer flip-flops,
so the outline was sized again by the rule of version 2.0: the smallest
outline of aspect 1.300 that reads 52.0% or less, 470 rows of 3,079 sites
(die 170.586 x 131.22 um, 22,384 um²), where the check reads 51.72% and
51.87% with the spares. The bump phase follows the die's centre, so the VDD
pad centre moved from (10.104, 2.975) to (10.293, 3.11) um and the macros
with it.

Macro pins. The first route of the new outline left 214 violations after
five rounds, all on M4 and V4 at x = 26.93 to 27.02 um, the pin edges of
the two mirrored scoreboard macros (25 shorts of pin wires with the macros'
supply pins, the rest spacing and end-of-line rules)::

    Violations left: 105 Metal Spacing on M4, 65 Lef58SpacingEndOfLine on M4, 25 Short on M4, ...
      18 at ( 26.92 99.32 ) - ( 26.97 100.58 ): pins or wires hemmed in by obstructions or supply wires

The macros kept their place relative to the M5 tracks, whose first track
beyond the pin edge the macro placement sets 18 nm away. Relative to the M4
tracks of the other direction (36 nm pitch) they moved: one such track now
ran 9 nm inside the pin edge, where it lay 33 nm inside before. The same
netlist on the outline of version 2.0 routed with no violation, which
points at the outline. flow/macros.tcl now steps a pair right by whole M5
pitches while such a track runs inside the last pin width (24 nm) of the
mirrored macro's edge. The scoreboard pairs moved by 96 nm and the pending
pairs by 96 and 192 nm, and the route then closed with no violation. The
hold ECO inserted 94 cells; the flow's own timer then read::

    after   slow        setup    31.53 ps  hold     19.2 ps
    after   fast        setup   315.12 ps  hold    11.99 ps
    after   shift_fast  setup  5505.97 ps  hold    11.99 ps

Sign-off. The first ``signoff run signoff/fmu.toml --record`` on this
layout (commit 5bb71f8, 38.9 minutes) failed two checks: ``rebuilt``,
because ``doc/spare_cells.tsv`` still held the places of version 2.0, and
``crossings``, because the synchronizer's input has a maximum delay, which
makes ``axi_aresetn`` an asynchronous input for that path, and no
``[[crossing]]`` named it. Commit 19ece13 updates the list and names the
crossing with its reason, and the whole sign-off ran again with
``--record`` on that commit:

``signoff run signoff/fmu.toml --record`` took 36.8 minutes::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  crossings    3 of 3 items passed, 153 s
    OPEN  ir           0 of 2 items passed, 713 s
            fail drop/VDD: 4.2969 % (at most 2.5), 30.1 mV at clkbuf_leaf_175_clk (92.124, 127.17) [open: 4.30% on
            fail drop/VSS: 4.6283 % (at most 2.5), 32.4 mV at clkbuf_leaf_17_clk (17.118, 115.02) [open: 4.30% on 
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN fmu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

Every other check passed: the bench with its twelve runs and the five new
reset cases, coverage (100% of lines and branches), mutants (29 of 30, 19
of 20), equivalence of the layout netlist, the RTL check, gate-level runs
24 of 24, crossings, slack in both modes at SS, TT and FF, clocks,
electrical, the grid, placement, routing with 0 violations, DRC, LVS, the
constraints, ``exceptions`` (one maximum delay, one endpoint) and
``rebuilt``. The final DEF has the MD5 7246ad53a5ac6ef61844261876b6cf65.

.. list-table::
   :header-rows: 1

   * - Figure
     - Version 2.0 and 2.1 (run r29)
     - Version 2.2 (this run)
   * - Die
     - 170.21 x 130.95 um, 22,289 um²
     - 170.59 x 131.22 um, 22,384 um²
   * - Starting utilization (floorplan check)
     - 51.73% without spares, 51.87% with
     - 51.72% without spares, 51.87% with
   * - Setup at SS, hold at FF
     - +21.1 ps, +10.4 ps
     - +43.2 ps, +10.9 ps
   * - Worst setup path
     - ``axi_aresetn`` to the core flops of the reset control
     - ``u_readback.merge_quad`` to a slot table clock gate's enable
   * - Power at TT
     - 44.23 mW
     - 44.43 mW
   * - Static drop, VDD / VSS
     - 3.89% / 4.28%
     - 4.30% / 4.63%
   * - Cell area, wire length
     - 8,568 um², 520 mm
     - 8,657 um², 526 mm

The worst points of the drop are two clock leaf buffers, VDD at
``clkbuf_leaf_175_clk`` (92.1, 127.2 um) in the pin channel of the pending
macros' first pair at the north edge, which lies under a VSS pad column,
and VSS at ``clkbuf_leaf_17_clk`` (17.1, 115.0 um) west of the first macro
column. In ``make ir-map`` the highest 10 um squares lie in the classes of
run r29, VDD in the macro rows' channels and VSS at the west edge. The
two maps were not compared square by square. The drop is 0.4 points worse
at its worst point and stays open in ``signoff/pending`` with these
figures. No change was tried for it in this version.

The project's own checks on the layout passed: utilization 55.8% routed,
SLVT 6.9% of the logic cells (3,868 of 55,957), straps 21.4% of the M6 and
24.0% of the M7 tracks, nothing above M7, insertion delay and skew at SS,
TT and FF (``clk`` 240.2 ps and 27.4 ps at SS, ``clk_axi`` 227.4 ps and
6.1 ps), scan shift through all eight chains (35 spare flip-flops exempt)
and the reset X check. The hold of ``axi_aresetn`` in scan shift is
+23.9 ps at FF (into ``u_axi.release_edges[0]``), and its bound into the
synchronizer holds with +945.6 ps at SS.

``make views`` passed: every model figure within 1% or 0.5 ps of the block
at SS, TT and FF, the largest difference 0.73 ps of 4.06 ps allowed (TT,
``disp_data[251]`` clock to output).
