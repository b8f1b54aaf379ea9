r44: whole sign-off of level ``fmu_fast`` (version 3.1)
=======================================================

The repaired RTL of version 3.1 (run r43) hardened again as the 1.0 GHz
grade on its outline of version 3.0 (470 rows of 3,080 sites, die 170.64 x
131.22 um), with the settings of version 3.0: the slot table's sixteen clock
gates in SLVT, setup repair at high effort and a tree of BUFx4 and BUFx8.

Layout
------

The floorplan check reads 51.91% with the spare cells (51.76% without).
Synthesis gave 46,031 cells. The flow at 7 threads and again at 5 threads
(after the comment change of run r43) gave the same final DEF, MD5
e8c8159a113c5803c06fb09404c033a5. The hold ECO padded 344 pins; the route
has no violation. The flow's own timer after the ECO::

    after   slow        setup    40.18 ps  hold    29.98 ps
    after   fast        setup    212.5 ps  hold    11.87 ps

Every path group meets at SS on the flow's final parasitics (``make
GRADE=fast path-groups PATH_GROUP_STAGE=6_final``); the least are intake
+40.2 ps, S3 +43.1 ps and route +53.9 ps, and the AXI4-Lite port paths have
+306.1 ps. At 880 MHz the same report gives S3 +30.7 ps, route +38.2 ps and
intake +41.1 ps.

Whole sign-off
--------------

``signoff run signoff/fmu_fast.toml --record`` at commit df39a6d, 29
minutes::

    PASS  gatesim      24 of 24 items passed, 530 s
    PASS  power        3 of 3 items passed, 646 s
            note: activity is counted from 0 to 4546 ns of the run's 6605.5
    PASS  mutants      2 of 2 items passed, 650 s
            note: survivor 3 (all): rtl/fmu_axi_slave.sv:121: u_axi.outputs_open stuck at 1 in
            'write_response_shown & outputs_open', in the logic of u_axi.axi_bvalid
    OPEN  ir           0 of 2 items passed, 692 s
            fail drop/VDD: 5.6244 % (at most 2.5), 39.4 mV at rebuffer3718 (91.8, 125.01)
            fail drop/VSS: 4.1917 % (at most 2.5), 29.3 mV at _78605_ (17.361, 16.2)
    PASS  exceptions   3 of 3 items passed, 1722 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle
            paths, or false paths inside one clock, at constraints/fast/fmu_func.sdc:98, constraints/fast/fmu_func.sdc:99
    figures: ... die_area_um2=22391 cell_area_um2=8811.3 power_mw=50.111 period_ns=1
             setup_slack_ns=0.052415 hold_slack_ns=0.010765 exceptions=5 multicycles=3
    SIGNOFF OPEN fmu_fast (not signed off): 28 passed; open: ir

The gate-level runs, which failed at power-up in runs r40 and r41 (review
row F25), pass on both netlists from three random starts and all ones, and
their pending row is gone. The mutants ran before the bench's reset run
took its new start (run r43), so survivor 3 is left here as there; the
release run r45 repeats the check with it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r44 (version 3.1)
     - Run r41 (version 3.0)
   * - Setup at SS, func / shift
     - +52.4 / +5,235.8 ps
     - +53.0 / +5,211.6 ps
   * - Hold at FF / TT / SS
     - +10.8 / +17.9 / +28.7 ps
     - +10.5 / +14.9 / +24.6 ps
   * - Power at TT on the workload's strips (goal at most 50.5 mW)
     - 50.11 mW
     - 50.008 mW (whole workload run)
   * - of which macros / clock / sequential / combinational / leakage
     - 33.72 / 4.75 / 5.83 / 5.81 / 1.73 mW
     - 33.71 / 4.74 / 5.75 / 5.81 / 1.73 mW
   * - Static drop VDD / VSS (limit 2.5%)
     - 5.62% / 4.19%
     - 5.15% / 4.36%
   * - Rail current in the drop analysis
     - 71.6 mA
     - 71.4 mA

The VDD worst point lies at the north edge under a VSS pad column (x = 77.6
to 92.4 um), and the VSS one west of the first macro column near the south
edge; both are of the classes on record. Nothing was tried for the drop.

Own checks and views on the same layout
---------------------------------------

* ``make GRADE=fast straps``: M6 424 of 1,983 tracks (21.4%), M7 623 of
  2,599 (24.0%); no layer or via above M7; design check passed.
* ``make GRADE=fast utilization``: 56.6% of the core routed.
* ``make GRADE=fast vt_mix``: SLVT 17.5% of 57,629 logic cells (16.3% of
  placed instances, 8.0% of all).
* ``make GRADE=fast clocks``: ``clk`` 313.2 ps insertion and 43.6 ps skew
  at SS, ``clk_axi`` 292.3 and 4.5 ps.
* ``make GRADE=fast scan-shift``: PASS, 8 chains of 1,366 or 1,367
  flip-flops. ``make GRADE=fast reset-xcheck``: PASS, 67 cycles from edge 3.
* ``make GRADE=fast views`` and ``test-views`` (with the model constraints
  of run r43): 14 figures at each corner within 1% or 0.5 ps (largest 0.64
  ps of 3.83 allowed, TT ``rast_ready``); each bad input found.
* ``make GRADE=fast port-windows PORT_WINDOW_SPEF_DIR=build/signoff/fmu_fast/parasitics``:
  ``axi_aresetn`` setup +460.0 ps at SS, the bound into the synchronizer
  +569.5 ps, hold +29.3 ps in func and +27.3 ps in shift at FF.
* ``make GRADE=fast feed-currents``: VDD 71.6 mA from 12 pads (2.3 to 10.6
  mA a pad), VSS 71.6 mA from 9 pads (4.0 to 12.9 mA).
