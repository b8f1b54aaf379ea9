r11: the release candidate of version 1.1, whole sign-off
==========================================================

The flow built the layout of commit 8e86994, the grid of trial D of run r10,
from the two-lane RTL of commit 7553c22 (``make gds``, 8 threads). Its
database equals trial D's: the final DEF has the same checksum. Then
``make power_sources``, the whole sign-off (``signoff run signoff/fmu.toml
--record``, 38 minutes, 31 of them in the constraint audit), the project's
own layout checks (``make utilization straps clocks scan-shift
reset-xcheck``) and the hand-off views (``make views`` and ``make
test-views``).

The flow
--------

* Global route: no gcell edge over the adjusted capacity after repair.
* Hold ECO: the worst hold before it was +10.1 ps at the fast corner in
  both modes in the flow's timer, so it inserted no cell.
* 57,425 logic cells, 4,445 taps and 12 macros; utilization 55.3% of the
  core when routed; SLVT 5.5% of the logic cells.
* ``make straps``: M6 21.0%, M7 23.8% of the tracks, nothing above M7.
* ``make clocks``: ``clk`` 222.3 ps insertion and 19.0 ps skew at SS
  (165.3 and 16.0 at TT, 135.8 and 16.2 at FF); ``clk_axi`` 217.2 ps and
  2.9 ps at SS.
* ``make scan-shift``: 8 chains of 1,366 and 1,367 flops pass.
  ``make reset-xcheck``: pass, 67 cycles.

Sign-off
--------

``SIGNOFF OPEN fmu (not signed off): 27 passed; open: ir``. Every check
passed but ``ir``, which is open on its pending row; ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing
to judge. Excerpt::

    PASS  grid         7 of 7 items passed, 32 s
    PASS  slack        36 of 36 items passed, 288 s
    PASS  routing      6 of 6 items passed, 365 s
    PASS  drc          3 of 3 items passed, 514 s
    OPEN  ir           0 of 2 items passed, 650 s
            fail drop/VDD: 4.6951 % (at most 2.5), 32.9 mV at clkbuf_leaf_184_clk (92.718, 127.71)
            fail drop/VSS: 4.5136 % (at most 2.5), 31.6 mV at _070189_ (16.659, 110.7)
            note: static, with ideal supplies: VDD at the 72 points of power.sources; VSS at the 54 points of power.sources
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN fmu (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack in ns, worst path of each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - +0.0183 (``axi_aresetn`` to ``u_reset.aresetn_sampled``)
     - +0.0183
   * - func TT
     - +0.0748
     - +0.0132
   * - func FF
     - +0.1055
     - +0.0074 (``rast_data[15]`` to ``u_pipe.u_intake.u_skid.skid_data[15]``)
   * - shift SS
     - +5.236
     - +0.0183
   * - shift TT
     - +5.477
     - +0.0132
   * - shift FF
     - +5.605
     - +0.0074

Setup fell from +30.7 ps (run r08) to +18.3 ps. The worst path still starts
at the reset input ``axi_aresetn`` and ends at a core-clock register of
``u_reset``; the macro columns and the south pin window between them moved
with the new floorplan, and the path was not analysed further. Hold rose
from +4.7 to +7.4 ps.

Other figures: 50.2 mW, 49,593 synthesized cells, 513,108 um of wire, 0
router violations, deck markers only in the 13 rules that stock blocks
break too (51 of 252 windows), coverage passed, the same three surviving control mutants at
rtl/fmu_merge.sv:252 (doc/test_plan.rst, Mutants).

The drop
--------

``make ir-map`` and ``make feed-currents`` on this run: the macros drop
8.2 to 10.0 mV; the worst rows are the other net's rows in the channels of
the macro rows (20 to 33 mV) and VSS at the west edge (21 to 32 mV). VDD
draws 71.7 mA from 12 pads (2.7 to 10.7 mA a pad) and 72 feed points (up to
2.95 mA), VSS 69.9 mA from 9 pads (4.3 to 12.9 mA) and 54 feed points (up
to 3.35 mA). Run r10 gives the attempts and what limits them.

Hand-off views
--------------

``make views`` wrote the GDS (40 layers, metals M1 to M7), the LEF abstract
(1,283 signal pins, read back and placed), Liberty at SS, TT and FF, the
netlist, SPEF and SDC. The model comparison passed 14 figures at each
corner; the largest difference is 0.83 ps of 4.96 allowed
(``disp_data[128]`` clock to output at SS, 495.81 ps against 496.64).
``make test-views`` found each bad input.

Unchecked
---------

* The drop with more than one feed point a strap (``FEED_STEP``) was not
  analysed on this layout.
* The flow's timer read +8.7 ps of setup before sign-off's +18.3 ps; the
  two were not compared path by path.
