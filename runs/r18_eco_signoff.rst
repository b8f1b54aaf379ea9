r18: whole sign-off of the flush ECO (version 1.3)
==================================================

``make eco-layout`` built the ECO's layout from commit 5e7fd52 (version 1.2
rebuilt and checked against release run r15, the patched RTL synthesized,
``eco/flush.tcl`` on a copy of the routed database; final DEF MD5
90680b7fa4207ada8754fd3889caa33b). Then ``signoff run signoff/fmu_eco.toml
-j 8 --record`` (26 minutes, 11 of them in the constraint audit), ``make
eco-checks``, ``make eco-test-checks`` and ``make eco-views``.

Sign-off
--------

``SIGNOFF OPEN fmu_eco (not signed off): 29 passed; open: ir``. The goals of
version 1.3 pass. Excerpt::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  slack        36 of 36 items passed, 194 s
    PASS  bench        15 of 15 items passed, 325 s
    PASS  gatesim      24 of 24 items passed, 718 s
    PASS  power        3 of 3 items passed, 775 s
    OPEN  ir           0 of 2 items passed, 808 s
            fail drop/VDD: 3.7817 % (at most 2.5), 26.5 mV at clkbuf_leaf_72_clk (29.106, 127.71)
            fail drop/VSS: 3.3847 % (at most 2.5), 23.7 mV at hold11952 (2.457, 41.58)
    PASS  rtl          6 of 6 items passed, 855 s
    PASS  mutants      2 of 2 items passed, 881 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=44.401 ... setup_slack_ns=0.020105 hold_slack_ns=0.004387 ...
    SIGNOFF OPEN fmu_eco (not signed off): 29 passed; open: ir; not applicable: antenna, levels, faults, record

What the ECO changed, from ``frozen``'s figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 840 (560 for the flush, 280 spare cells in 35 clusters)
   * - Cells removed
     - 0
   * - Cells resized
     - 1 (the hold buffer of ``u_reset.axi_hold``, SLVT to LVT)
   * - Cells moved
     - 0
   * - Nets rerouted
     - 1,570

Slack in ns, worst path of each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +0.0201 ``axi_aresetn`` to ``u_reset.axi_hold``
     - +0.0254
   * - func, TT
     - +0.0756
     - +0.0169
   * - func, FF
     - +0.1047
     - +0.0100
   * - shift, SS
     - +5.158
     - +0.0254
   * - shift, TT
     - +5.425
     - +0.0127
   * - shift, FF
     - +5.568
     - +0.0044 ``axi_aresetn`` to ``u_reset.axi_reset``

Against version 1.2 (run r14):

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (version 1.2)
     - r18 (version 1.3)
   * - Setup, worst
     - +23.7 ps
     - +20.1 ps (goal at least +18.3)
   * - Hold, worst
     - +4.2 ps
     - +4.4 ps (goal at least +4.2)
   * - Power at TT (``power_mw``)
     - 44.38 mW
     - 44.40 mW (goal at most 44.82)
   * - Logic cells, taps, macros
     - 54,863, 4,445, 12
     - 55,703, 4,445, 12
   * - Cell and tap area
     - 8,674.0 um2
     - 8,759.3 um2
   * - Utilization, routed
     - 54.6%
     - 55.0%
   * - Drop, VDD and VSS
     - 3.78%, 3.38%
     - 3.78%, 3.38%
   * - ``clk`` insertion and skew at SS
     - 252.5, 26.9 ps
     - 254.3, 28.4 ps
   * - Wire length
     - 534,169 um
     - 539,596 um

The setup slack fell by 3.6 ps on the path that the hold repair slowed on
purpose. The worst setup path of version 1.2 (to ``u_reset.axi_output_open[1]``)
reads +23.0 ps.

Own checks
----------

``make eco-checks`` passes: utilization 55.0%, SLVT 13.2%, straps M6 21.0%
and M7 23.8% with nothing above M7, every constraint matches and every
endpoint is constrained, the supplies are joined, clocks within their
limits, the chain check (8 chains cover all 10,934 scan flops, 35 spare
flops exempt by name), the scan shift of all 8 chains (chains 2 and 3 one
flop longer) and the reset X check (67 cycles). ``make eco-test-checks``
sees the start check and the chain check fail on their bad inputs. ``make
eco-views`` writes the views of the ECO's layout and passes its checks and
``test-views`` (largest model difference 0.67 ps of 5.39 allowed, at SS).
``runs/signoff.csv`` holds the figures of this run for ``fmu_eco``.
