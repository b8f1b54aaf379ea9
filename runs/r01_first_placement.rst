r01: first placement of the full design
=======================================

The first synthesis of the whole RTL gave 74,459 cells with 13,065
flip-flops and 509 clock gates. The flow then placed 87,595 instances
(82,854 cells, of which about 4,000 are repair buffers, 4,729 taps and the
12 macros) in a core of 190.89 x 145.80 um, at 51.9% utilization after the
floorplan and 54.2% after repair. SLVT cells are 12.3% of the cells.

Setup at SS missed by 27.4 ps, inside the 57 ps (5% of the period) that
the trial netlist aims at. The worst path runs from the forwarding history
of the update stage, through the owner-slot lookup of the merge stage,
to the open bit of a slot::

    Startpoint: u_pipe.u_update.history_entry[149]
    Endpoint: u_pipe.u_slot_table.open[209]
    data arrival time   1087.6
    data required time  1060.2
    slack              -27.4

A trial global route at placement found 1,352 gcell edges above the
derated capacity, mostly horizontal, in the central band of the
pending-buffer zone (x 100 to 140 um, y 40 to 100 um) where the slot table
and the read-back logic sit::

    violation type: Horizontal congestion
      comment: capacity:18 usage:22 congestion:4
      bbox = (117.9900, 61.5600) - (118.5600, 62.1300)

The power grid of this run had M1 followpins and M7 straps (24.3% of the
M7 tracks) but no M6 straps, because stacked vias from M7 to M1 were
blocked wherever an M6 strap of the other net lay over a rail.

What followed: the M6 straps are placed over rails of their own net, and
the congestion in the central band is taken up before detailed routing.
The instance count is 1.75 times the plan's estimate of 50,000; the
choice of lane count is recorded in the plan.

Not run: clock tree, hold repair, routing, GDS and sign-off.
