r06: the third grid attempt on the two-lane layout, and the global-route overflow under the rail stacks
=======================================================================================================

Trial runs of the two-lane netlist (RTL of commit 7553c22) to judge the
third grid attempt (doc/plan.rst, Power grid) and the global-route overflow
that came with it. Each ran the flow in a build folder of its own, at 5 to
8 threads, and was judged with ``signoff run --only ir`` on its own output
folder, on a configuration that pointed ``[files]`` at that folder. The
sign-off drop analysis needs a routed layout: on the global-route DEF it
stopped with "extraction found no routed net", so the drop was judged after
detailed routing.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Trial
     - Change against the grid of commit 327f7aa
     - Result
   * - A
     - none (commit 327f7aa)
     - Global route: 2 gcell edges over capacity after repair (0 allowed).
       Routed by hand with 2 allowed: drop 5.21% on VDD (36.5 mV at
       ``u_pipe.g_bank[2]`` macro, 43.05, 19.10 um) and 5.88% on VSS
       (41.2 mV at ``clkbuf_leaf_192_clk``, 135.05, 127.44 um). The hold
       ECO inserted no cell.
   * - B
     - M3 global-route adjustment 0.10 in place of 0.15
     - 2 edges, in other places (49.0, 47.9 um and 115.7, 74.1 um).
   * - E
     - placement ``-routability_target_rc_metric 0.7`` in place of 0.8
     - 1 edge (M2, at the west pins), and 8% more global-route usage
       (30.1% against 27.8%).
   * - P
     - each macro pin edge moved midway between two M7 straps
     - 5 edges: the column next to each moved strap took the overflow.
   * - C
     - two cuts across each stack from a rail to an M7 strap (commit
       6a9ea02)
     - No overflow edge. M3 capacity 646,857 to 733,996 tracks, M5 542,670
       to 606,181. Drop 5.62% on VDD (39.3 mV, same macro) and 6.32% on
       VSS (44.3 mV, ``clkbuf_leaf_120_clk`` at the same place). The hold
       ECO inserted 5 cells. ``make straps``: M6 23.6%, M7 22.7% of the
       tracks, nothing above M7.

Cause of the overflow
---------------------

In trial A both overflow edges lay in the gcell column from 105.45 to
106.02 um, at 78.1 and 86.1 um, with a capacity of 3 tracks where a free
column has about 30. The column holds the VSS M7 strap at 105.54 to
106.08 um, which straddles the pin edge (105.96 um) of the pending-buffer
macro ``u_pending.g_pair[0].g_side[1]``, and under it a rail stack at every
VSS rail, 22 of them in 12 um. Each stack had seven cuts across, so its M2
to M5 pads were as wide as the strap and walled off M3 and M5 along the
whole strap. The nets over the edge were that macro's ``wdata_in[19]`` to
``[21]``, driven from about 62 um, so their routes run up the column of the
pin edge. Trials B, E and P moved the overflow rather than removing it,
which pointed to the walls under all 54 straps, not to one place. A stack
carries the current of one rail between two straps, under 15 uA, so trial
C gave it two cuts across; the walls narrowed to a quarter and the overflow
went, at the cost of 0.4 points of drop.

What limits the drop
--------------------

The worst points are the bottom-left scoreboard bank on VDD and the top of
the channel between the two right-hand pending-buffer columns on VSS. The
bump phase that ``make power_sources`` chose puts VDD pad columns at 22.5,
72.5 and 122.5 um, so no VDD pad covers the bank's column (38.9 to 47.2
um), and the nearest macro point lies 20.4 um from a pad of each net; one
die edge lies 28.5 um from a pad row of one net, more than half a pitch.
The drop is 5.2% to 6.3% against 2.5%, with M6 and M7 both within two
points of their 25% share, so a fourth attempt needs a different bump plan
(pitch or pad size) or more strap metal than the specification allows.
