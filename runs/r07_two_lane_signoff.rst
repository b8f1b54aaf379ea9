r07: first whole sign-off of the two-lane layout
=================================================

The flow built the layout of commit 6a9ea02 from the two-lane RTL of
commit 7553c22 (``make gds NUM_CORES=8``), with the third grid attempt, the
two-cut rail stacks, the hold repair in both modes behind the tree and the
hold ECO. The whole sign-off ran once on it
(``signoff run signoff/fmu.toml --record -j 8``, 21 minutes), followed by
the project's own layout checks (``make utilization straps clocks
scan-shift reset-xcheck``).

The flow
--------

* Global route: no gcell edge over the adjusted capacity after repair.
* Hold ECO: before it, -12.0 ps (slow) and -19.0 ps (fast) in func and
  -17.4 / -20.9 ps in shift, in the flow's timer; it inserted 5 cells, and
  after it the worst hold was +4.7 ps (shift, fast) and setup +4.8 ps
  (slow).
* 58,420 placed cells, 4,121 taps and 12 macros; utilization 55.5% of the
  core when routed (51.9% at the floorplan); SLVT 5.4% of the logic cells.
* ``make straps``: M6 23.6%, M7 22.7% of the tracks, nothing above M7.
* ``make clocks`` at SS: ``clk`` 213.5 ps insertion and 26.9 ps skew,
  ``clk_axi`` 200.3 ps and 2.3 ps. ``make scan-shift`` and
  ``make reset-xcheck`` passed.

Sign-off
--------

24 checks passed; ``structure``, ``drc`` and ``slack`` failed and ``ir``
was open on its pending row. Excerpt of the report::

    FAIL  structure    6 of 7 items passed, 56 s
            fail constant_output: 256 constant outputs not listed under [[allow]] what = "constant_output": disp_data[256], disp_data[257], disp_data[258], disp_data[259], disp_data[260] and 251 more
    FAIL  slack        36 of 37 items passed, 229 s
            fail pending/hold/*: nothing fails under the pending row fmu:slack:hold/*: remove the row
    FAIL  drc          3 of 4 items passed, 664 s
            fail rule/V5.M5.EN.1: 9 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm' at (83.73, 102.72) in fmu, (91.84, 102.72) in fmu, (83.73, 15.31) in fmu and 6 more; stock blocks have none
    OPEN  ir           0 of 2 items passed, 794 s
            fail drop/VDD: 5.6184 % (at most 2.5), 39.3 mV at u_pipe.g_bank[2].u_ram.u_macro (43.046, 19.104)
            fail drop/VSS: 6.3219 % (at most 2.5), 44.3 mV at clkbuf_leaf_120_clk (135.054, 127.44)

Figures: setup +16.5 ps (func, SS, from ``axi_aresetn``), hold +6.9 ps
(shift, FF), 50.8 mW, 49,593 synthesized cells, die 171.61 x 132.03 um.

Causes and fixes:

* ``structure``: at two lanes record positions 2 and 3 of ``disp_data``
  are always zeros, as doc/interface.rst (Invocation record) says. They
  are listed under ``[[allow]]`` with that reason.
* ``slack``: hold is met in every mode and corner, so the pending row for
  hold was removed.
* ``drc``: the via arrays from the macros' M4 stripes to the M6 macro
  straps of the third grid end with a V5 cut flush with the end of their
  M5 bar. The grid hook lengthens those bars by one minimum width
  (flow/pdn_via_pads.tcl). A first version lengthened every wide M5 bar,
  the macro stacks' too, and the deck then found 406 bends (``M5.AUX.3``)
  where the lengthened bar crossed the builder's fill; the hook now
  touches only V5 arrays.
* ``ir``: the third attempt's figure, as r06 trial C.
