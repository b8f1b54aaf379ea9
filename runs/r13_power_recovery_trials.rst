r13: power recovery trials for version 1.2
==========================================

Trials in folders of their own (8 to 6 threads each), from the layout of
version 1.1 (run r11, commit edbcc72) towards commit 62de1b0 and the flow
settings of run r14. Each trial changed one thing against the one before it.
Power was judged first by ``make stage-power`` at the clock-tree stage (the
stage's netlist runs the workload test with a dump of every net; the
router's power report reads it at TT with wires estimated from the
placement), then, for the layouts that routed, by sign-off's ``power`` and
``ir`` checks (``signoff run ... --only slack,power,ir`` or ``--only
power,ir`` in a workspace of the trial). Logic power is ``power_mw`` less
``macro_power_mw``, or the report's total less its macro group at the clock
tree.

The judge
---------

``make stage-power`` on the clock-tree stage of run r11 read 20.62 mW of
logic (sequential 9.86, combinational 5.24, clock 5.51); sign-off read
20.42 mW on the routed layout (9.81, 5.34, 5.27). 247,892 pins took their
activity from the dump and none was left without. The gate-level run took
83 s and the report 133 s.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 12 44 16 28

   * - Trial
     - Change
     - Logic at the clock tree
     - Layout
   * - t20, t21
     - synthesis gates sets of 8 (t20) or 4 (t21) bits and up
     - not laid out
     - t20: 1,236 gates for 7,919 bits, since the limit also split the
       16-bit sets in two; t21: 1,482 gates for 30 bits more
   * - t22
     - sets of 8 bits and up, at most 16 behind a gate
     - 18.11 mW
     - 655 gates for 7,919 bits: the slot positions take 256 gates of 9.
       The first layout stopped at the flow's supply check (PSM-0069, a
       VDD rail at y 95.6 um cut off) because the floorplan sizes the die
       from the netlist's area, which moved the die and the grid; the
       outline is now fixed at version 1.1's 473 rows of 3,098 sites. Then
       one gcell edge over capacity (M4 at 124 to 127, 116 to 119 um)
   * - t23
     - t22 with a weight on power and the workload's activity (a dump of
       the RTL's workload run)
     - not laid out
     - 1,237 gates of 8 bits at most; nothing more gated
   * - t24 to t30
     - the RTL loads the slot flags, entry validity and closed flags by
       groups of 16 and the counters' upper bits on the carry, in four
       forms (loops with part-selects, one word a group with ``if (rst)
       ... else if (load)``, the reset in gates, a word a group), with and
       without the cost test and with a weight on power
     - not laid out
     - synthesis gates the behind flags (no reset) and loads the history
       by bank write; every group with a synchronous reset stays on the
       free clock in every form (the synthesis log's counts of gated bits
       are the same in all seven builds). A small test module with such a register was
       gated, so the cause lies in this design's build, and was not found
   * - t27
     - t24's RTL laid out
     - 16.71 mW
     - routed, no overflow; the flow's timer: setup +23.1 ps, hold +4.7 ps
       (fast) and +1.1 ps (shift, fast)
   * - t31
     - the groups with a reset behind the clock-gate wrapper (71 gates;
       commit 62de1b0)
     - 14.51 mW
     - one gcell edge over capacity after the global route's timing
       repair, in the pending zone where ``pq_record`` fans out to the four
       macro pairs. Routed as a trial with that edge allowed: sign-off
       logic 14.40 mW, drop 3.79% on VDD and 4.99% on VSS
   * - t32
     - t31 with the channels of the macro rows held to 30% density in
       global placement
     - not run
     - routed, no overflow. Sign-off: setup +19.8 ps, hold +2.8 ps (shift,
       FF), logic 14.55 mW (``power_mw`` 44.37, ``macro_power_mw``
       29.82), drop 3.77% on VDD (26.4 mV at 29.1, 127.7 um) and 3.38% on
       VSS (23.7 mV at 2.2, 41.6 um)
   * - t33
     - t31 with the channels held to 38%
     - not run
     - routed, no overflow; the flow's timer: setup +7.2 ps, hold +4.5 ps
       and +0.5 ps (shift); not signed off
   * - t32b
     - t32 with the hold ECO padding every pin under 12 ps of hold while
       setup keeps 9 ps (the flow's timer)
     - as t32
     - 124 cells; setup +9.4 ps, hold +5.0 ps and +2.9 ps (shift); three
       ``u_reset`` pins fed by ``axi_aresetn`` stay under 12 ps, because
       every cell would take setup under 9 ps. The layout of run r14
   * - t32c, t34
     - t32b with the divider's clock gate taken one (t32c) or two (t34)
       buffers up the tree, to move the clk_axi registers earlier
     - not run
     - hold got worse (t32c: -0.6 ps fast, -0.1 ps shift; t34: -0.9 ps
       fast) with ``u_reset`` pins below 0, since the AXI inputs' hold is
       timed from the same clk_axi registers; taken back
   * - t35, t36
     - after run r14: t32b with the divider's gate one buffer up the tree
       and behind a delay buffer of its own (BUFx2, SLVT in t35, RVT in
       t36), to move the clk_axi registers about 10 ps earlier at SS
     - not run
     - not better: hold in the flow's timer -7.6 ps (t35) and +1.8 ps (t36)
       at the fast corner in func, +4.6 and +8.7 ps in shift, with
       ``u_reset.axi_reset`` and ``axi_hold`` kept under the ECO's margin
       since setup was at its own; trials only, from a copy of the
       project, not committed

The channels' density caps (t31 against t32, the same netlist) moved the
drop map's classes as follows (largest drop in a 10 um square, mV):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Class
     - r11
     - t31
     - t32
   * - VDD in the channels on a VSS pad column, macro rows
     - 30
     - 27
     - 25
   * - VSS in the channels on a VDD pad column, macro rows
     - 32
     - 35
     - 22
   * - VSS at the west edge (x under 20 um)
     - 32
     - 35
     - 24
   * - VDD in the scoreboard and merge logic (x 20 to 50, y 40 to 90 um)
     - 20
     - 17
     - 18

The r11 column is read from the drop map printed from run r11's voltage
files (``make ir-map``) before run r14 replaced them; t31 and t32 from
their own sign-off folders. Without the caps the lower power (14.4 against
20.4 mW) did not lower the VSS misses, since the new placement put more
cells at the west edge.

The two timers
--------------

On the layout of run r11 the flow's timer (the hold ECO's session:
extracted wires, no derate) read +8.66 ps of setup at
``u_reset.aresetn_sampled``, and sign-off read +18.3 ps on the same path.
The ten worst setup endpoints (the ``u_reset`` flops behind
``axi_aresetn`` and the clk_axi outputs) read 9.3 to 10.2 ps more in
sign-off. On the worst path the 9.7 ps are: 7.5 ps of clock reconvergence
pessimism that sign-off gives back on the common clock root of the launch
reference and the capture flop (the flow's report has no derate and shows
none), 1.7 ps less data arrival, 0.9 ps later capture clock, and 0.4 ps
more setup time. Both take the input delay from the same clk_axi register
(217.1 ps). On hold sign-off read 2.7 ps less than the flow (7.4 against
10.1 ps). The hold ECO's margins (12 ps of hold, 9 ps of setup, in the
flow's timer) follow from these offsets.

The axi_aresetn window
----------------------

``axi_aresetn`` enters on the south edge and reaches six ``u_reset``
flops: the synchronizer's first stage ``aresetn_sampled`` and, straight
from the port by design (*Fragment merging unit interface*, Resets),
``axi_reset``, ``axi_hold`` and ``axi_output_open[4:0]``. The port's
budget is 0 to 910 ps of the clk_axi period, timed from the clk_axi
registers (235 ps at SS in t32), and the flops capture on clk (194.5 ps).
Setup leaves 226 ps of the 1,136 ps less the input delay, uncertainty and
setup time; hold in scan shift is timed from a clk register near the clk
registers' mean (123 ps at FF) and the flops sit 26 ps later (149 ps).
Each hold buffer costs its SS delay in setup and gives its FF delay in
hold, so the sum of the two slacks is fixed by these arrivals. In run r11
the sum on these paths was at least 25.7 ps (setup +18.3, hold above
+7.4); in t32 it is about 22 ps, since the clk_axi registers come 18 ps
later than in r11 and the flops 14 ps later. The route is short (an input
buffer and the hold buffers beside the flops); the cause is the clock
arrivals. Taking the clk_axi branch up the tree, by one or two buffers or
by one buffer less a delay cell, did not widen the window (t32c, t34, t35,
t36): the functional hold, timed from the same clk_axi registers, then
binds, and the tree and repairs after the move change the other arrivals
too. Capturing ``axi_aresetn`` on clk_axi would widen it, but it
changes the reset's edges that the interface fixes, and the bench is
locked; it was not tried.

Unchecked and failed
--------------------

* t23's weight on power was tried once, with the workload's dump of the
  RTL; no other weight was tried.
* Why synthesis leaves groups with a synchronous reset ungated in this
  design was not found; the wrapper stands in for it.
* t33 (38%) was not signed off; 30% was chosen because it routed with no
  overflow and its drop was measured.
