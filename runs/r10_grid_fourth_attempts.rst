r10: grid attempts under the revised strap budget
==================================================

Trial runs of the two-lane netlist (RTL of commit 7553c22) to judge the
grid arrangements of doc/plan.rst (Power grid) against the drop map of run
r09. Each trial ran the flow from the floorplan to the GDS in a build folder
of its own, at 5 or 6 threads, and was judged with ``signoff run --only ir``
on its own output folder, from a copy of the workspace whose build folder
pointed at the trial. The drop analysis needs a routed layout (run r06), so
every trial was routed. The feed points came from ``make power_sources`` on
the trial's DEF, one point a strap under each pad. ``make ir-map`` read the
voltage files.

All trials share the bump phase fixed in the flow's settings (VDD pad
centres at x = 10.806 + 50k um and y = 3.515 + 50k um, VSS moved by
25 um in x and y) and the macro columns in the six gaps between the seven
pad columns, with 16.64 um channels.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 7 37 14 10 32

   * - Trial
     - Grid
     - M6 / M7 share (``make straps``)
     - Setup, flow (ps)
     - Drop VDD / VSS, worst place
   * - A
     - Bands of five straps of the pad's net and one of the other net under
       each pad column, a 0.544 um pair over each macro, macro M6 straps
       6.144 um apart lengthened 8.0 um into the bands, rows' M6 straps
       between the macro rows only
     - 21.0% / 22.7%
     - 20.4
     - 5.47% (38.3 mV at 42.2, 27.8 um) / 4.13% (28.9 mV at 17.8, 111.2 um)
   * - B
     - Bands of five straps of the pad's net and two narrow straps of the
       other net at the band edges, rows' M6 straps 7.02 um apart
     - 16.9% / 21.7%
     - 22.6
     - 11.83% (82.8 mV at 78.7, 123.9 um) / 6.39% (44.8 mV at 67.9, 21.6 um)
   * - C
     - B with nine straps a band and the M6 share allowed to 35%
     - 31.5% / 33.5%
     - 13.3
     - 9.36% (65.5 mV at 78.9, 123.9 um) / 5.04% (35.3 mV at 117.9, 102.6 um)
   * - D
     - Bands of six straps with the other net's strap in the middle, a
       0.288 um pair over each macro, macro straps lengthened 8.7 um, far
       enough to reach the middle strap, rows' M6 straps 3.78 um apart
     - 21.0% / 23.8%
     - 8.7
     - 4.70% (32.9 mV at 92.7, 127.7 um) / 4.51% (31.6 mV at 16.7, 110.7 um)
   * - E
     - D with eight straps a band and macro straps 3.072 um apart, at up
       to 35% of the tracks
     - 31.5% / 29.7%
     - 6.6
     - 4.55% (31.8 mV at 129.2, 27.8 um) / 3.97% (27.8 mV at 53.8, 21.1 um)
   * - F
     - D with 0.288 um rows' M6 straps, which leaves macro straps 9.216 um
       apart within 25%
     - 22.0% / 23.8%
     - 15.9
     - 7.00% (49.0 mV at 42.8, 13.2 um) / 4.19% (29.4 mV at 104.1, 15.1 um)

Global route left no gcell edge over capacity in any trial, and the hold ECO
left hold met in both modes. The release run r09 had 5.61% and 6.07%, with
16.5 ps of setup in the flow's timer (+30.7 ps at sign-off).

Findings
--------

The macros are no longer the problem. In trial D the largest drop at a
macro's own supply node is 8.8 mV on VDD and 10.0 mV on VSS (8.2 to 10.0 mV
over the twelve macros), against 39 mV at bank 2 in run r09. Trial E brings
them to 6.6 mV.

The misses now lie in the logic rows far from a pad column of their net.

* Rows of the other net in the channels of the macro rows. In a channel
  the other net's rails reach only the band's middle strap, which carries
  their current up the channel or sideways through a macro strap that
  reaches it. Trial D drops 20 to 33 mV there, for example VDD at the pin
  channel of pending pair 0 (92.7, 127.7 um).
* VSS at the west edge. The west pad column is VDD, so the intake rows west
  of x = 20 um lie 18 to 34 um from the VSS column at 35.8 um, and their
  current runs sideways on M6 only: 21 to 32 mV.
* Rows between the bands, where the logic is densest (x = 20 to 50 um,
  the scoreboard and merge logic): 13 to 20 mV. Along the row at y = 40.5
  um the drop rises by 10 mV over the 10 um from the VDD band, which means
  about 3.5 times the average current density of the rows.

Why some arrangements lost:

* Trial A had a fault in the strap lengthening. A lengthened macro strap
  took off every rail stack in its way whose rail kept another stack, but
  judged them one by one before any was removed, so a strap that crossed
  all the straps of a band could take off every stack of a rail. The
  worst VDD point of trial A lies on such a rail. The hook now counts the
  stacks already due to go (commit 8e86994).
* In trials B and C the other net's edge straps stand between each macro
  and the band of its own net. A macro strap that runs into the band must
  cross the edge strap, whose rail stacks are the only ones of their rails,
  so 79 of 248 strap ends were left out and the macros were fed sideways
  again (up to 52.1 mV at a pending-buffer macro in trial B, against
  10.9 mV in trial A).
* In trial F the wider rows' straps left fewer macro straps within 25%,
  and fewer of them reach the middle strap of each band, so the channels
  of the macro rows got worse by more than the rows between them gained.
* The extra tracks of trials C and E went to denser bands and macro
  straps, which serve the macros and the band columns but not the rows
  between the bands, so E gained only 0.15 and 0.54 points over D.

Trial D is the release grid: it meets the specification's strap limit of
25% and is within 0.15 points of the 35% trial E on the worse rail.

Unchecked and failed
--------------------

* A variant of trial A at 35% was built, but before its analysis a
  ``make power_sources`` call rebuilt its folder with trial B's settings,
  whose stamps had changed; its analysis therefore read trial B's layout
  and gave no figure of its own. The trial workspaces now call that
  target with the DEF marked old.
* A variant of trial E with 0.288 um rows' straps stopped at the flow's
  supply check (PSM-0069): VSS rail segments in the bands of the macro
  rows had lost every stack. The lengthening hook can still leave a rail
  without a stack at such strap densities. The release grid passes the
  check, and sign-off's grid check passes on it (run r11).
* Setup in the flow's timer fell from 20.4 ps (trial A) to 8.7 ps (trial D)
  with no change in the netlist or the placement settings. Sign-off's
  setup of the release grid is in run r11.
