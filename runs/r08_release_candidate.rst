r08: the release candidate, whole sign-off
==========================================

The flow built the layout of commit 0ffdbe9 from the two-lane RTL of
commit 7553c22 (``make gds NUM_CORES=8``), with the fixes of run r07: the
lengthened M5 bars of the macro straps' V5 arrays, the ``[[allow]]`` entry
for the always-zero dispatch record positions, and no pending row for
hold. Then ``make power_sources``, the whole sign-off
(``signoff run signoff/fmu.toml --record -j 8``, 35 minutes beside other
runs), the project's own layout checks (``make utilization straps clocks
scan-shift reset-xcheck``) and the hand-off views (``make views`` and
``make test-views``).

The flow
--------

* Global route: no gcell edge over the adjusted capacity after repair.
* Hold ECO: the worst hold before it was +3.1 ps (fast, both modes) in the
  flow's timer, so it inserted no cell; the stage ran and wrote its report.
* 58,555 placed cells, 4,121 taps and 12 macros; utilization 55.5% of the
  core when routed; SLVT 4.5% of the logic cells (``make vt_mix``).
* ``make straps``: M6 23.6%, M7 22.7% of the tracks, nothing above M7.
* ``make clocks``: ``clk`` 217.9 ps insertion and 19.7 ps skew at SS
  (164.7 and 17.4 at TT, 139.4 and 21.2 at FF); ``clk_axi`` 210.6 ps and
  3.5 ps at SS.
* ``make scan-shift``: 8 chains of 1,366 and 1,367 flops pass.
  ``make reset-xcheck``: pass, 67 cycles.

Sign-off
--------

``SIGNOFF OPEN fmu (not signed off): 27 passed; open: ir``. Every check
passed but ``ir``, which is open on its pending row; ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing
to judge. Excerpt::

    PASS  structure    7 of 7 items passed, 61 s
    PASS  slack        36 of 36 items passed, 487 s
    PASS  routing      6 of 6 items passed, 492 s
    OPEN  ir           0 of 2 items passed, 588 s
            fail drop/VDD: 5.1367 % (at most 2.5), 36 mV at u_pipe.g_bank[2].u_ram.u_macro (43.046, 19.104)
            fail drop/VSS: 5.688 % (at most 2.5), 39.8 mV at clkbuf_leaf_234_clk (135.054, 127.44)
    PASS  drc          3 of 3 items passed, 599 s
    PASS  mutants      2 of 2 items passed, 758 s
    SIGNOFF OPEN fmu (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack in ns, worst path of each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - +0.0307 (``axi_aresetn`` to ``u_reset.axi_reset``)
     - +0.0245
   * - func TT
     - +0.0839
     - +0.0156
   * - func FF
     - +0.1114
     - +0.0047 (``scan_in[0]`` to ``u_counters.counts[156]/SI``)
   * - shift SS
     - +5.175
     - +0.0245
   * - shift TT
     - +5.437
     - +0.0156
   * - shift FF
     - +5.580
     - +0.0047

Other figures: 50.7 mW, 49,593 synthesized cells, 525,738 um of wire, 0
router violations, 0 deck markers beyond a stock block's, coverage 100% of
lines and 99.3% of branches, 17 of 20 control mutants (the three survivors
at rtl/fmu_merge.sv:252, argued equivalent in doc/test_plan.rst).

The feed points of this run
---------------------------

The feed-point script of this run had been edited for the ``FEED_STEP``
option after run r07, and it gave two points, not one, to each strap that
a pad covers over its whole 16 um (40 VDD and 45 VSS points, against 24
and 27). The error was found in the script's output after the run and
fixed in commit a500731. With the fixed script, ``signoff run --only ir``
on this layout (its own output folder) read:

.. list-table::
   :header-rows: 1

   * - Feed points
     - VDD
     - VSS
   * - one in the middle of each covered strap (the plan's model)
     - 5.61% (39.3 mV)
     - 6.07% (42.5 mV)
   * - ``FEED_STEP=2``: eight along each fully covered strap
     - 4.72% (33.1 mV)
     - 5.35% (37.5 mV)

The first row is the block's figure; the release run r09 repeats it in a
whole sign-off.

Hand-off views
--------------

``make views`` wrote and checked every view: GDS with 40 layers and metals
M1 to M7 only; the abstract with 1,283 signal pins on their edges and
layers, VDD and VSS as 27 M7 shapes each, read back and placed; Liberty at
SS, TT and FF each within 1% or 0.5 ps of the block at all 14 figures
(largest: SS ``disp_data[139]`` clock to output, 473.95 against 474.61 ps,
0.66 of 4.74 allowed; TT ``axi_awready``, 0.33 of 2.00; FF ``rast_ready``,
0.23 of 2.14). ``make test-views`` found each bad input
(``gds_m8_strap.gds``, ``abstract_rast_valid_m5.sed``,
``model_clock_driver.awk``).
