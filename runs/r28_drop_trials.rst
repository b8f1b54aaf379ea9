r28: floorplan and grid trials for the drop of version 2.0
==========================================================

Each trial ran the flow from synthesis of the RTL of commit 2aa8313 to the
global route after the clock tree, at 8 threads, and was judged there by
``make stage-ir STAGE=5_1_grt``. That target writes the stage's feed points
from the bump plan, runs the sustained workload on the stage's netlist with a
dump of every net, reads the dump into the router's power report at TT with
wires estimated from the global route, and solves each supply net with the
kit's layer resistances (``flow/stage_ir.tcl``), the macros at the
specification's estimates plus 0.15 mW of pin power. ``scripts/drop_path.py``
splits a class's worst point along its path: the drop at the nearest feed
point, along that feed point's M7 strap to the worst point's height, and the
sideways rest over M6 and the rails. The routed layout's sign-off (run r29)
decides.

The judge was first run on the final layout of version 1.4 (run r23):

.. list-table::
   :header-rows: 1

   * - Net
     - Stage estimate on r23's layout
     - Sign-off, run r23
   * - VDD
     - 29.4 mV at (28.6, 127.7)
     - 26.5 mV at (29.2, 127.7)
   * - VSS
     - 24.2 mV at (2.2, 41.6)
     - 23.7 mV at (2.2, 41.6)

It finds the same worst points and reads 2 to 11% high. It reads the macros
at 18 to 24 mV, where sign-off found 8.2 to 10 mV (run r10), so its macro
figures are not used.

Trial T1: macros under the pad columns
--------------------------------------

Outline of 52% (469 rows of 3,072 sites after T1's 468 by 3,061), the die's
centre midway between two pad columns, each macro column under a pad
column, so that every channel lies a quarter pitch (12.5 um) from a column
of each net and the outer pads of both nets cover the west and east edges
in part. Partial bands of two straps stood under the edge pads, a pair of
narrow straps of each net in each channel, and the macro straps reached
14 um, across the channel to the neighbouring band.

The first build stopped at the drop solver: a VDD rail in the channel
between the north scoreboard banks (y 95.85 um) had no stack. The macro-edge
script took a rail stack as a spare of itself, because a stack's centre from
its M6 pad and its via origin differ by a few database units; it now matches
centres within 50 nm (``flow/pdn_macro_edges.tcl``). Trial T1b then read:

::

    VDD: worst 99.3 mV (14.19%) at u_pipe.g_bank\[3\].u_ram.u_macro (47.310, 19.104)
    VSS: worst 103.4 mV (14.78%) at u_pipe.g_bank\[0\].u_ram.u_macro (22.310, 111.456)
    Power grid: 123 macro strap ends lengthened ... 125 left out, 95 rail stacks taken off in their way

The macros' own net came straight from the band above them, but their
other net did not reach them. A macro strap of the other net must cross the
whole channel to the next band, and the macro straps of both neighbours lie
at the same heights, so each height becomes one net's M6 line across the
channel. The rail of the other net under such a line has every stack of the
channel under the line, so the script leaves the extension out rather than
cut the rail off. With half of the macros' supply straps unjoined, the
macros' current also loaded the logic's grid, and VSS in the west rows read
35 to 39 mV. Rows left empty under each line would free the lines, at about
a fifth of every channel's rows; that was not tried, for time. T1 was
dropped.

Trial T2: the grid of version 1.4 on the outline of 52%
------------------------------------------------------

Macros back in the gaps between the pad columns, a pad column at the die's
centre (VDD pads at x = 10.104 + 50k and y = 2.975 + 50k um), channels held
to 30% in global placement, spare cells. Two faults of the smaller outline
came first:

* The outer bands missed the core by 54 nm on each side, and the grid
  builder stopped (PDN-0179). At 469 by 3,072 they fit with the margin of
  0.3 um, and the M7 share limit of the grid script became the
  specification's 25% (the bands need 24.6% of the narrower core; ``make
  straps`` reads 24.0% on the routed layout).
* The grid builder left one VDD rail in the north scoreboard channel
  without a stack (the rows' M6 straps reach into that macro row and stop at
  the halos). ``flow/pdn_rail_stacks.tcl`` now gives any rail without a stack
  one at the first M7 strap of its net that crosses it.

Then one gcell edge of the pending zone's central band came out one track
over (vertical, capacity 17). The M5 reserve went from 15 to 10%, and the
global route had no overflow.

.. list-table::
   :header-rows: 1

   * - Class, worst point
     - r23 sign-off (mV)
     - T2 stage estimate (mV)
     - Split: feed, along the strap, sideways (mV)
   * - VDD in the channels under a VSS column, north
     - 26.5
     - 29.3 at (92.3, 126.6)
     - 0.5, 7.6, 21.1 over 10 um
   * - VDD in the channels under a VSS column, south
     - about 24
     - 26.3 at (127.9, 24.0)
     - 0.7, 6.1, 19.5
   * - VSS in the channels under a VDD column
     - 16 to 20
     - 19.9 at (52.9, 104.8)
     - 0.6, 6.7, 12.6
   * - VSS at the west edge
     - 23.7
     - 31.0 at (14.0, 17.8)
     - 3.7, 2.9, 24.4 over 13 um
   * - VDD, scoreboard and merge logic
     - 18
     - 19.6 at (29.7, 64.0)
     - 1.4, 2.4, 15.8
   * - VSS, central rows
     - 16
     - 20.3 at (18.5, 45.9)
     - 3.7, 3.5, 13.1

Logic power at the stage was 14.71 mW. Every class lies above its budget of
15 mV, and in every class the sideways run over M6 and the rails is most of
it. Routed, T2 is the layout of run r29 (27.2 and 29.9 mV).

Trials T3, T5 and T6: density and the macros' clock buffers
-----------------------------------------------------------

Each started from T2 and changed one thing that the split of T2 pointed to.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change and its reason
     - VDD worst (mV)
     - VSS worst (mV)
     - Logic (mW)
   * - T2
     - (reference)
     - 29.3 at (92.3, 126.6)
     - 31.0 at (14.0, 17.8)
     - 14.71
   * - T3
     - channels held to 15% instead of 30%, and the rows between the macro
       rows west of the first macro column to 30%, to lower the current that
       runs sideways to the two worst classes
     - 32.9 at (92.3, 127.7), sideways 25.3
     - 24.2 at (117.2, 121.0)
     - 15.10
   * - T5
     - T2 with the 24 leaf buffers of the macro clock pins moved along
       their channel to the pad row of the far net, since in r29 the worst
       VDD point is such a buffer at the channel's north end
     - 34.7 at (127.9, 102.9), sideways 34.3
     - 27.4 at (17.4, 101.5)
     - 15.41
   * - T6
     - T2 with the west rows alone held to 30%
     - 31.5 at (42.4, 126.6)
     - 27.3 at (17.4, 101.5)
     - 15.21

T3 moved the VSS miss off the west edge, but the tighter channels drew
large repair buffers (``BUFx24``) to the channels' north ends and raised
VDD there. T5 showed that the run along the strap is the small part: the
buffers, moved to the pad row, stood 25 um from the VDD columns as before,
now packed together, and VDD got worse. T6 lowered the VSS miss by 3.7 mV
and raised VDD by 2.2 mV, and the longer wires of the intake added 0.5 mW,
so the worst rail did not improve. None was kept; the flow settings are
those of T2.

Trial T7: T1 again, with its macro feed repaired
------------------------------------------------

T1's macros lost their other net because a macro strap across a channel
isolates the other net's rail beneath it. T7 let the extensions take off
that rail's last stack, and joined the rail on M3 to the rail of its net
two rows away, whose stack under the same M7 strap stays (the lower part of
a stack and an M3 bar across the other net's rail), in a worktree of its
own. The macros stood where T2 has them, and the pads moved half a column
pitch, so that each macro column lay under a pad column (VDD pads at
x = 22.604 + 50k um), with partial bands of two straps at the edges, a pair
of narrow straps in each channel and no density cap::

    Power grid: 176 rails bridged on M3 to the next rail of their net, 0 left without a bridge
    Power grid: 227 macro strap ends lengthened ... 21 left out, 388 rail stacks taken off in their way

.. list-table::
   :header-rows: 1

   * - Class
     - T2 (mV)
     - T7 (mV)
   * - VDD, worst
     - 29.3 at (92.3, 126.6), a pin channel under a VSS column
     - 30.7 at (42.4, 126.6), the east end of the scoreboard's pin channel
   * - VDD at the west edge
     - 10.0
     - 29.4 at (2.2, 115.8), 20 um from the VDD column over the first macro
   * - VSS, worst
     - 31.0 at (14.0, 17.8), west edge
     - 27.8 at scoreboard bank 2, fed sideways over its M6 straps
   * - Central rows, VDD / VSS
     - 19.6 / 20.3
     - 19.1 / 18.8

The macros were fed again, and the channels took current from both nets,
but the classes changed places: the west edge now lies 20 um from a VDD
column, the macros under a column of one net draw the other net sideways,
and the far ends of the channels stay far from the pad rows. The worst
rail moved from 31.0 to 30.7 mV, within the spread of the other trials, for
176 M3 bridges and a new edge class, so T7 was not kept. Its scripts are
not in the repository.

Strap shares and feed currents
------------------------------

The grid script's estimate of the strap shares was 21.6% of the M6 tracks
in every trial, and 24.6% of the M7 tracks in T2, T3, T5 and T6 (22.8% in
T1 and T7); ``make straps`` read 21.8% and 24.0% on the routed layout of
T2 (run r29). The feed currents were read on the routed layouts only (run
r29: VDD 63.2 mA from 12 pads, 2.0 to 9.4 mA a pad; VSS 63.2 mA from 9
pads, 3.6 to 11.5 mA a pad). The stage solver's current file, read by
``make feed-currents`` on T2 and T7, gave totals of 7 to 16 mA against the
63 mA that the rails carry, because it does not resolve the feed points as
the routed analysis does, so those figures are not used.

Moving M6 share to the macro rows
---------------------------------

In the two worst classes the sideways run lies in the macro rows, on the
macro straps, while the rows' straps between the macro rows carry the
central classes, which read about 20 mV. A floorplan-only build (T8) thinned
the rows' straps from every 3.78 um to every 4.86 um and let the grid
script choose the densest macro straps within the share. It cannot: the
macro straps come in whole stripe pitches of 1.536 um, and the script's
measure of the M6 share read::

    pitch 1.536 share 0.473, pitch 3.072 share 0.311, pitch 4.608 share 0.270, pitch 6.144 share 0.198

so the next denser macro straps take 27.0% of the M6 tracks even with the
thinner rows' straps, above the specification's 25%, and the grid kept one
stripe in eight. T8 was not laid out.

Not tried
---------

An asymmetric floorplan with
the macro block half a pitch east (intake 29.5 um, retire 4.5 um), and a
swap of the y phase, which moves each net's far edge to the other side
without shortening it. Each trial took about 4 minutes to the global route
and 2 minutes for the drop.
