r41: whole sign-off of level ``fmu_fast`` (final layout, 470 rows)
==================================================================

The final layout of the 1.0 GHz grade (run r39): 470 rows of 3,080 sites,
die 170.64 x 131.22 um, the slot table's gates in SLVT, setup repair at high
effort and a tree of BUFx4 and BUFx8, built at commit 8020f44 (final DEF MD5
e8de5a6637a02d214ec0f83276275d12). ``signoff run signoff/fmu_fast.toml
--record`` ran at commit 8020f44 and took 35 minutes, with a CI run of a
clean clone beside it for part of the time::

    PASS  slack        36 of 36 items passed, 328 s
    PASS  routing      6 of 6 items passed, 442 s
    FAIL  gatesim      0 of 24 items passed, 579 s
            fail final/test=workload: fails from seed3: BENCH FAIL 5 errors, after: [2] ERROR AXI4-Lite
            ready or valid high while its reset holds: awready 1 wready 1 bvalid 0 arready 1 rvalid 0
            (the same for each run of the layout netlist; the synthesized netlist as in run r40)
    PASS  drc          3 of 3 items passed, 582 s
    PASS  mutants      2 of 2 items passed, 690 s
    PASS  power        3 of 3 items passed, 692 s
    OPEN  ir           0 of 2 items passed, 739 s
            fail drop/VDD: 5.1536 % (at most 2.5), 36.1 mV at _55342_ (78.786, 125.55)
            fail drop/VSS: 4.3646 % (at most 2.5), 30.6 mV at rebuffer6853 (16.983, 96.66)
    PASS  rtl          7 of 7 items passed, 1135 s
            note: not a full proof: 1 of 35088 compare points rest on 20000 random cycles (u_pipe.u_update.ev_splits[1])
    PASS  exceptions   3 of 3 items passed, 2093 s
    PASS  clocks       13 of 13 items passed, 2094 s
    PASS  constrained  19 of 19 items passed, 2094 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=22391 core_area_um2=21106 cell_area_um2=8871.1 power_mw=50.008 period_ns=1
             setup_slack_ns=0.053005 hold_slack_ns=0.010485
    SIGNOFF FAIL fmu_fast (not signed off): 27 passed; failed: gatesim; open: ir

Every other check passed: lock, design, bench, coverage, mutants, equiv,
rtl, structure, crossings, placement, macros, grid, routing, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, rebuilt and goals.

``gatesim`` failed on review row F25 (run r40). The pending row of run r40
named the runs of the synthesized netlist only; in this run the layout
netlist fails too, with seed 3 and ``arready`` high as well. The row now
names every gate-level run of the grade (``fmu_fast:gatesim:*``), and the
release run gives the verdict with it. The ``rtl`` check passed with one
compare point of 35,088 (``u_pipe.u_update.ev_splits[1]``) resting on
20,000 random cycles instead of a proof; the command counts it a pass, and
it is listed here.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r41 (1.0 GHz)
     - Run r37 (880 MHz, version 2.2)
   * - Setup at SS, func / shift
     - +53.0 / +5,211.6 ps
     - +43.2 ps (func)
   * - Hold at FF / TT / SS
     - +10.5 / +14.9 / +24.6 ps
     - +10.9 ps (FF)
   * - Power at TT, sustained workload (goal at most 50.5 mW)
     - 50.008 mW
     - 44.43 mW
   * - of which the macro estimates and the macros' pins
     - 31.88 + 1.83 mW
     - 28.0 + 1.80 mW
   * - Logic (power less macros)
     - 16.30 mW
     - 14.63 mW
   * - Clock power (tree buffers, gates and flip-flop clock pins)
     - 4.74 mW
     - 4.69 mW
   * - Sequential / combinational
     - 5.75 / 5.81 mW
     - 5.03 / 4.90 mW
   * - Leakage (of it the macros' Liberty 1.55 mW)
     - 1.733 mW
     - 1.633 mW
   * - Leakage of SLVT cells outside the flip-flops and gates
     - 0.166 mW
     - not measured
   * - Static drop VDD / VSS (limit 2.5%)
     - 5.15% / 4.36%
     - 4.30% / 4.63%
   * - Rail current in the drop analysis
     - 71.4 mA
     - 63.5 mA
   * - Die area (goal at most 22,700 um²)
     - 22,391 um²
     - 22,384 um²

By cell class (``make GRADE=fast power-breakdown``), mW at 1.0 GHz against
run r37's at 880 MHz: logic cells 5.81 against 4.90 (4.90 x 1.136 = 5.57),
tree buffers 4.21 against 4.22, gated flip-flops 4.35 against 3.80, free
flip-flops 1.40 against 1.23, gates 0.53 against 0.47, macro pins 1.83
against 1.80. Per cycle the logic draws 4% more than at 880 MHz and the tree
of BUFx4 and BUFx8 draws 12% less.

The drop's worst points lie where those of run r37 lay: VDD at the north
edge at x = 78.8 um, in the pin channel of a macro row under a VSS pad
column, and VSS at x = 17.0 um, west of the first macro column beyond the
outer VDD pad column. ``make GRADE=fast feed-currents``: VDD 71.4 mA from 12
pads (2.2 to 10.7 mA a pad) and 72 feed points (0.08 to 3.28 mA), VSS
71.4 mA from 9 pads (4.0 to 12.9 mA) and 54 feed points (0.42 to 3.48 mA).

Own checks and views on the same layout
---------------------------------------

Run from ``build/fast`` beside the sign-off:

* ``make GRADE=fast straps``: M6 straps take 424 of 1,983 tracks (21.4%),
  M7 623 of 2,599 (24.0%); no layer or via above M7; design check passed.
* ``make GRADE=fast utilization``: 56.8% of the core routed; the floorplan
  check read 52.00% with the spare cells (run r39).
* ``make GRADE=fast vt_mix``: SLVT 17.3% of the logic cells (run r39).
* ``make GRADE=fast scan-shift``: every chain of the routed netlist shifts
  (8 of 8, 1,366 or 1,367 flip-flops each).
* ``make GRADE=fast reset-xcheck``: PASS, 67 cycles from edge 3.
* ``make GRADE=fast clocks``: 313.8 ps insertion and 46.0 ps skew on
  ``clk`` at SS, 283.0 and 4.6 ps on ``clk_axi`` (run r39).
* ``make GRADE=fast views`` and ``test-views``: GDS with no geometry above
  M7, the abstract with 1,283 signal pins on the 170.64 x 131.22 um outline,
  and 14 model figures at each corner within 1% or 0.5 ps (largest 0.41 ps
  of 3.03 allowed, FF ``disp_data[128]`` clock to output); each bad input
  found.
* ``make GRADE=fast port-windows PORT_WINDOW_SPEF_DIR=build/signoff/fmu_fast/parasitics``:
  ``axi_aresetn`` setup +451.8 ps at SS, the bound into the synchronizer
  +576.6 ps at SS, hold +22.0 ps in func and +27.0 ps in shift at FF (into
  ``u_axi.snapshot_copy``).
