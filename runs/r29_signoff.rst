r29: whole sign-off of version 2.0
==================================

The layout of trial T2 (run r28), routed, at commit abed49d: the outline of
52% (469 rows of 3,072 sites), the grid and macro places of version 1.4 at
the new phase, spare cells, channels held to 30%. The flow ran from a
build folder at 8 threads. The hold ECO inserted 178 cells; the flow's own
timer then read::

    after   slow        setup    12.65 ps  hold    22.01 ps
    after   fast        setup    98.79 ps  hold    11.95 ps
    after   shift_fast  setup  5547.79 ps  hold    11.56 ps

``signoff run signoff/fmu.toml --record`` took 24.5 minutes::

    OPEN  ir           0 of 2 items passed, 520 s
            fail drop/VDD: 3.8876 % (at most 2.5), 27.2 mV at clkbuf_leaf_60_clk (42.012, 126.63)
            fail drop/VSS: 4.2753 % (at most 2.5), 29.9 mV at _58286_ (13.959, 17.82)
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fmu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

Every other check passed: the bench with its twelve runs, coverage,
mutants (29 of 30, 19 of 20), equivalence of the layout netlist, the RTL
check, gate-level runs 24 of 24, crossings, slack in both modes at SS, TT
and FF, clocks, electrical, the grid, placement, routing with 0 violations,
DRC and LVS, and ``rebuilt`` (the spare list). The final DEF has the MD5
be9846b20e78540a718a12f79710f862. A second ``make gds`` in the same folder
rebuilt only the GDS and gave the same DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Version 1.4 (run r23)
     - Version 2.0 (this run)
   * - Die
     - 171.61 x 132.03 um, 22,658 um²
     - 170.21 x 130.95 um, 22,289 um²
   * - Starting utilization (floorplan check)
     - 50.6%, waived
     - 51.73% without spares, 51.87% with
   * - Setup at SS, hold at FF
     - +20.1 ps, +4.6 ps
     - +21.1 ps, +10.4 ps
   * - Power at TT (logic)
     - 44.40 mW
     - 44.23 mW (14.44 mW)
   * - Static drop, VDD / VSS
     - 3.78% / 3.38%
     - 3.89% / 4.28%
   * - Cell area, wire length
     - 8,544 um² (v1.2), 534 mm
     - 8,568 um², 520 mm

The project's own checks on the layout passed: utilization 55.7% routed,
SLVT 9.9% of the logic cells, straps 21.8% of the M6 and 24.0% of the M7
tracks, nothing above M7, the design check (constraints, endpoints, macro
places, both supplies joined), insertion delay and skew at SS, TT and FF
(``clk`` 255.4 ps and 33.7 ps at SS, ``clk_axi`` 247.0 ps and 12.0 ps),
scan shift through all 8 chains (35 spare flops exempt), and the reset X
check (67 cycles). ``make views`` wrote the views and their checks passed
(largest model difference 0.91 ps of 5.07 allowed, SS ``disp_valid``), and
``make test-views`` found each bad input.

The drop map read by ``make ir-map`` and ``scripts/drop_path.py``:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (mV)
     - Feed, along the strap, sideways (mV)
   * - VDD in the pin channels (x 27.9 to 42.4, north)
     - 27.2 at (42.3, 126.6)
     - 0.5, 6.5, 20.2 over 10.2 um
   * - VDD in the south pin channels
     - 25.7 at (128.5, 24.0)
     - 0.7, 5.4, 19.6
   * - VDD, scoreboard and merge logic
     - 19.2 at (29.7, 64.0)
     - 1.5, 2.3, 15.4
   * - VSS west of the first macro column
     - 29.9 at (14.7, 17.8)
     - 3.5, 1.7, 24.7 over 12.7 um
   * - VSS, central rows
     - 20.3 at (18.4, 45.9)
     - 3.5, 3.8, 12.9
   * - VSS in the channels under a VDD column
     - 19.2 at (117.4, 120.4)
     - 2.7, 0.0, 16.5

The worst VDD point is a leaf buffer of the macros' clock at the north end
of the scoreboard's pin channel; the four leaf buffers of the macro clock
pins there draw 60 uW of the channel's 414 uW (sign-off's instance power).
``make feed-currents``: VDD 63.2 mA from 12 pads (2.0 to 9.4 mA a pad),
VSS 63.2 mA from 9 pads (3.6 to 11.5 mA a pad). The drop stands in
``signoff/pending``. The hold goal of version 1.2 (+7.4 ps) no longer
applies, and its row was removed.
