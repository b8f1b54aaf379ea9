r14: the release candidate of version 1.2, whole sign-off
=========================================================

The flow built the layout of commit 950a50a (flow of commit 50b0fd5, RTL of
commit 62de1b0; ``make gds``, 8 threads, 4 min 20 s), equal to trial t32b
of run r13 (the same hold ECO report). Then ``make power_sources`` (no
change), the whole sign-off (``signoff run signoff/fmu.toml --record``, 34
minutes, 31 of them in the constraint audit), the project's own layout
checks (``make utilization straps clocks scan-shift reset-xcheck``), the
hand-off views (``make views`` and ``make test-views``) and ``make
stage-power`` on its clock-tree stage.

The flow
--------

* Synthesis: 44,645 cells (49,605 in version 1.1), 10,932 registers, 687
  clock-gate cells (72 of them the RTL's wrapper: 71 new and the
  divider's); 758 after layout, where repair copies gates.
* Floorplan: the held outline, 473 rows of 3,098 sites; 50.6% at the
  floorplan (the floorplan check writes it as a waiver: below 52% because
  the outline is held).
* Global placement: the fourteen channels of the macro rows capped at 30%,
  lifted after it.
* Global route: no gcell edge over the adjusted capacity after repair.
* Hold ECO: 122 pins under 12 ps of hold, 124 cells inserted; three
  ``u_reset`` pins behind ``axi_aresetn`` kept, since every cell would take
  their setup under 9 ps. The flow's timer after it: setup +9.4 ps, hold
  +5.0 ps (func, fast) and +2.9 ps (shift, fast).
* 54,863 logic cells, 4,445 taps and 12 macros; utilization 54.6% routed;
  SLVT 12.4% of the logic cells (5.5% in r11).
* ``make straps``: M6 21.0%, M7 23.8% of the tracks, nothing above M7.
* ``make clocks``: ``clk`` 252.5 ps insertion and 26.9 ps skew at SS (188.6
  and 20.5 at TT, 156.6 and 20.5 at FF); ``clk_axi`` 235.6 ps and 1.2 ps at
  SS.
* ``make scan-shift``: 8 chains of 1,366 and 1,367 flops pass. ``make
  reset-xcheck``: pass, 67 cycles.
* ``make stage-power`` on the clock-tree stage: 14.70 mW of logic.

Sign-off
--------

``SIGNOFF FAIL fmu (not signed off): 26 passed; failed: goals; open: ir``.
The goal on hold failed (+4.2 ps against +7.4 ps); it had no pending row
during the run and now stands in ``signoff/pending``. Excerpt::

    PASS  slack        36 of 36 items passed, 246 s
    PASS  mutants      2 of 2 items passed, 647 s
    PASS  power        3 of 3 items passed, 682 s
    OPEN  ir           0 of 2 items passed, 718 s
            fail drop/VDD: 3.7817 % (at most 2.5), 26.5 mV at clkbuf_leaf_72_clk (29.106, 127.71)
            fail drop/VSS: 3.3844 % (at most 2.5), 23.7 mV at hold11952 (2.457, 41.58)
    FAIL  goals        5 of 6 items passed, 0 s
            fail hold_slack_ns: 0.004217 (at least 0.0074)
    SIGNOFF FAIL fmu (not signed off): 26 passed; failed: goals; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack in ns, worst path of each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - +0.0237 (``axi_aresetn`` to ``u_reset.axi_output_open[1]``)
     - +0.0254
   * - func TT
     - +0.0765
     - +0.0169
   * - func FF
     - +0.1048
     - +0.0099 (``u_retire`` closed flag to ``u_dispatch.stage_mask[0]``)
   * - shift SS
     - +5.207
     - +0.0243
   * - shift TT
     - +5.459
     - +0.0105
   * - shift FF
     - +5.594
     - +0.0042 (``axi_aresetn`` to ``u_reset.axi_hold``)

Setup rose from +18.3 to +23.7 ps; hold fell from +7.4 to +4.2 ps. Only
``u_reset.axi_hold`` (+4.2) and ``u_reset.axi_reset`` (+4.6) lie under the
goal, both on ``axi_aresetn`` in scan shift, with +24.2 and +26.7 ps of
setup (run r13, The axi_aresetn window).

Power (TT, the sustained workload): ``power_mw`` 44.38, ``macro_power_mw``
29.82, logic 14.56 mW (20.42 in r11, 28.7% less); clock 4.56, sequential
5.02, combinational 4.98, internal 8.03, switching 6.68, leakage 1.67 (1.55
of it the macros'). By class (``make power-breakdown``): 9,926 flip-flops
behind gates 3.79 mW, 1,006 on the free clock 1.23, 1,005 tree buffers
4.09, 758 clock gates 0.47, logic 4.98. The pipeline draws 4.31 mW (8.57 in
r11).

Other figures: 44,645 synthesized cells, 534,169 um of wire, 0 router
violations, deck markers only in the rules that stock blocks break too,
coverage 100% of lines and 99.3% of branches, mutants 27 of 30 (90%) and
16 of 20 in control (80%) with seven survivors (doc/test_plan.rst,
Mutants), equivalence of the netlist to the RTL passed.

The drop
--------

``make ir-map``: VDD 26.5 mV at the north edge of the channel on the VSS
column at 35.8 um, 21 to 26 mV in the other such channels of the macro
rows, 13 to 18 mV in the scoreboard and merge logic; VSS 23.7 mV at the
west edge, 15 to 19 mV in the channels on a VDD column. ``make
feed-currents``: VDD draws 63.4 mA from 12 pads (2.2 to 9.4 mA a pad) and
72 feed points (up to 2.82 mA), VSS 61.8 mA from 9 pads (3.2 to 11.4 mA)
and 54 feed points (up to 3.13 mA). ``make power-map``: 64 uW a square on
average, 309 uW at most (x 30, y 80 um).

Hand-off views
--------------

``make views`` wrote the GDS, the LEF abstract (read back and placed),
Liberty at SS, TT and FF (one session a corner), the netlist, SPEF and
SDC. The model comparison passed 14 figures at each corner; the largest
difference is 0.67 ps of 5.38 allowed (``disp_valid`` clock to output at
SS, 537.93 ps against 538.60). ``make test-views`` found each bad input.

Unchecked
---------

* The shift-mode hold on ``axi_aresetn`` was not brought to the goal. An
  earlier clk_axi branch with the ECO's padding looked enough by the
  window's arithmetic, but the trials after this run (r13, t35 and t36: one
  buffer up the tree behind a delay cell) made the functional hold bind
  instead, so it is not a remedy.
* The drop with more than one feed point a strap (``FEED_STEP``) was not
  analysed on this layout.
