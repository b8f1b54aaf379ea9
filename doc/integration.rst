Fragment merging unit integration notes
=======================================

The fragment merging unit (``fmu``) is a flat hardened block that sits between
the rasterizer and shader dispatch of one shader cluster. The GPU places 48
copies of it. It is built on the ASAP7 seven-layer stack, which ends at M7,
runs on one 880 MHz clock and has one supply. Behaviour at the ports is
specified in *Fragment merging unit interface*, and the floorplan and clocking
in *Fragment merging unit plan*.

Figures in this guide name the layout they were measured on. Those that name
run r43 come from the routed layout of version 3.1 (``runs/``), on the
outline 170.586 x 131.22 um. Figures that name an earlier run come from an
earlier layout and are given beside the current ones for comparison, or
where no later run measured them.

The block comes in two speed grades with the same RTL, ports and behaviour.
Sections Pins to Open items below describe the 880 MHz grade; section Speed
grades gives what differs for the 1.0 GHz grade, whose figures name run r44
(outline 170.64 x 131.22 um).

Speed grades
------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - 
     - 880 MHz grade (level ``fmu``)
     - 1.0 GHz grade (level ``fmu_fast``)
   * - A cluster whose ``clk`` runs at
     - up to 880 MHz (1,136 ps)
     - above 880 MHz and up to 1.0 GHz (1,000 ps)
   * - ``clk_axi``; scan shift
     - 2,272 ps; 10 ns
     - 2,000 ps; 10 ns
   * - Port budgets, uncertainty, tree limits
     - section Port timing budgets
     - the same figures, unscaled
   * - Outline (die)
     - 170.586 x 131.22 um, 22,384 um² (470 rows of 3,079 sites)
     - 170.64 x 131.22 um, 22,391 um² (470 rows of 3,080 sites)
   * - Pins
     - section Pins
     - the same edges, layers and counts, spread over the same core height
   * - VDD bump from the placement point, R0 and MY
     - (10.293, 3.11) um
     - (10.32, 3.11) um
   * - VDD bump from the placement point, MX and R180
     - (10.293, 28.11) um
     - (10.32, 28.11) um
   * - Placement points on a chip field through the chip origin
     - R0, MY (39.707 + 50i, 46.89 + 50j); MX, R180 (39.707 + 50i,
       21.89 + 50j) um
     - R0, MY (39.68 + 50i, 46.89 + 50j); MX, R180 (39.68 + 50i,
       21.89 + 50j) um
   * - Insertion delay and skew at SS, ``clk``
     - 236.4 ps, 29.6 ps (run r43)
     - 313.2 ps, 43.6 ps (run r44)
   * - Insertion delay and skew at SS, ``clk_axi``
     - 223.0 ps, 8.5 ps (run r43)
     - 292.3 ps, 4.5 ps (run r44)
   * - Power at TT, sustained workload's strips
     - 44.60 mW, of which 28.0 mW the macro estimates (run r43)
     - 50.11 mW, of which 31.9 mW the macro estimates (run r44)
   * - Rail current in the drop analysis; per pad
     - 63.7 mA; VDD 1.9 to 9.8 mA, VSS 3.5 to 11.4 mA (run r43)
     - 71.6 mA; VDD 2.3 to 10.6 mA, VSS 4.0 to 12.9 mA (run r44)
   * - Static IR drop (limit 2.5%)
     - 4.45% VDD, 5.75% VSS, missed (run r43)
     - 5.62% VDD, 4.19% VSS, missed (run r44)
   * - ``axi_aresetn`` in ``func``: setup, the bound into the synchronizer
     - +537.2 ps at SS against the 910 ps budget; bound +938.5 ps at SS
     - +460.0 ps at SS against the 910 ps budget; bound +569.5 ps at SS
   * - ``axi_aresetn`` hold, ``func`` and ``shift`` at FF
     - +20.7 ps and +25.4 ps into ``u_axi.release_edges[0]``
     - +29.3 ps and +27.3 ps into ``u_axi.read_response_valid``
   * - The flip-flop that closes the AXI4-Lite outputs, to the outputs at SS:
       clock to output, earliest and latest; setup and hold slack
     - 384.2 and 543.3 ps; +989.1 and +171.7 ps (run r43)
     - 423.7 and 584.4 ps; +733.6 and +137.0 ps (run r44)
   * - Views
     - ``make views`` into ``build/views``
     - ``make GRADE=fast views`` into ``build/views_fast``, the same files
       and checks

The ``axi_aresetn`` figures come from ``make port-windows`` (one session a
mode and corner) on each grade's sign-off parasitics: run r43's for the
880 MHz grade and run r44's for the 1.0 GHz grade. The top must not let
``axi_aresetn`` change earlier than the hold figure before the mean ``clk``
arrival at the block (section Resets).

The timing models (``make views``) leave out the paths of the flip-flop
that closes the AXI4-Lite outputs through the block reset, since the model
writer takes no exception that names an end. Those paths change an output
only at L+2, after which ``clk_axi`` has no edge until E+3, and at E+3, a
``clk_axi`` edge, and the constraints time them over a whole ``clk_axi``
period. Their figures above come from the block with its flat functional
constraints and the views' SS parasitics. Time them at the top against
the same rule, or check that the model's arcs cover them: the earliest
lies above the model's early arcs of the ``clk_axi`` flip-flops, and the
latest leaves the setup slack given.

The 1.0 GHz grade's bump field, feed points and drop analysis follow
section Power with its own offsets; its macro estimates are 3.41 mW for a
scoreboard bank and 2.28 mW for a pending-buffer macro (31.9 mW for the
twelve), the 880 MHz figures scaled by the clock ratio. Its layout takes the
slot table's sixteen clock gates in SLVT and a tree of BUFx4 and BUFx8
(*Fragment merging unit plan*, Clocking).

Pins
----

Every port is registered at the block boundary, and no combinational path
crosses the block. Pins are placed by the floorplan, by interface, on the
edges and layers below. The counts and layers were read back from the
abstract of run r29.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 16 24

   * - Pins
     - Count
     - Edge
     - Layers
     - Clock
   * - ``rast_valid``, ``rast_ready``, ``rast_data[639:0]``
     - 642
     - west
     - M4 (321), M6 (321)
     - ``clk``
   * - ``disp_valid``, ``disp_ready``, ``disp_data[511:0]``
     - 514
     - east
     - M4 (257), M6 (257)
     - ``clk``
   * - ``axi_`` (AXI4-Lite slave and ``axi_aresetn``)
     - 107
     - south
     - M5, M7
     - ``clk_axi`` (internal)
   * - ``axi_phase``
     - 1
     - south
     - M5, M7
     - ``clk``
   * - ``clk``, ``rst_n``
     - 2
     - south
     - M5, M7
     - ``clk``
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - south
     - M5, M7
     - ``clk``
   * - ``VDD``, ``VSS``
     - 2
     - over the core
     - M7 straps
     -

The south pins lie between the scoreboard and pending-buffer macros, and
alternate between M5 and M7 (64 and 63 pins in run r29). The west and east
pins spread over the 126.63 um of core height, about 0.39 um and 0.49 um
apart on one layer. The block routes
signals on M2 to M7 and its power grid on M6 and M7. The abstract blocks M1
to M7 over the whole outline, so chip-level nets can neither cross the block
nor drop into it.

Clocks
------

``clk`` is the only clock input. It runs at 880 MHz (1136 ps) in functional
operation and at 100 MHz in scan shift. The block builds one tree from the
``clk`` pin. Its targets are at most 350 ps of insertion delay on ``clk``,
420 ps on ``clk_axi`` and 80 ps of skew in each domain. At SS, run r43 has
236.4 ps of insertion and 29.6 ps of skew on ``clk``, and 223.0 ps and
8.5 ps on ``clk_axi`` (run r37: 240.2, 27.4, 227.4 and 6.1 ps). The block
has 758 clock-gate cells in the tree (run r14), 71 of them groups of flags and
counter bits that the RTL gates; the reset opens each of them.

``clk_axi`` is made inside the block by a clock gate that passes every
second ``clk`` pulse, and it does not leave the block. The AXI4-Lite master
finds its edges from ``axi_phase``, which is high in the core cycle that
ends on a ``clk_axi`` rising edge. The master must drive and sample the
``axi_`` ports only at those edges. At the chip level these are two-cycle
paths of ``clk``. Time them against a divided clock on the master's side, or
with a multicycle of 2 whose written reason is the ``axi_phase`` enable.
``clk_axi`` stops while ``rst_n`` is low, and its first edge after release
is given in *Fragment merging unit interface*, section Clocks.

Port timing budgets
-------------------

The budgets below are the time allowed outside the block. They count from
the mean clock arrival at the block's port registers, and every ``-min`` is
0. The rasterizer and dispatch neighbours must balance their own port
registers to the same arrival, which is about the insertion delay given
above. The block assumes a ``BUFx4_ASAP7_75t_R`` driving each input and a
load of 5 fF on each port. A weaker driver or a larger load uses part of the
budget, and the block's timing must then be checked again.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``rast_``
     - ``clk``
     - 510
     - 510
   * - ``disp_``
     - ``clk``
     - 570
     - 570
   * - ``axi_``, ``axi_aresetn`` included
     - ``clk_axi``
     - 910
     - 910
   * - ``axi_phase``
     - ``clk``
     -
     - 570
   * - ``rst_n``, and ``scan_`` in ``func``
     - ``clk``
     - 510
     - 570
   * - every port in ``shift``
     - ``clk`` at 10 ns
     - 4000
     - 4000

Resets
------

Both resets are synchronous and active low, so ``clk`` must run while they
are asserted. At power-up, start ``clk``, assert both resets together and
hold them for at least 4 core cycles, then release them in either order.
The effect of each reset is specified in *Fragment merging unit
interface*, section Resets, and the rules below are the ones that the top
must keep. L is the core edge at which ``rst_n`` is first sampled low and E
the one at which it is first sampled high again.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum length
     - Effect at the ports
   * - ``rst_n``
     - 4 core cycles
     - Quads and records in flight are lost. ``rast_ready`` is high two core
       edges after release. ``clk_axi`` stops after L+1 or L+2, and the
       AXI4-Lite ready and valid outputs are low after that last
       ``clk_axi`` edge and until two ``clk_axi`` edges after release (E+3
       and E+5). A transfer accepted before the reset is then answered with
       its original response. Every AXI4-Lite output is low from L+2 to
       E+3, at power-up too, whatever state the flip-flops start in, so
       ``axi_bresp``, ``axi_rdata`` and ``axi_rresp`` read zero there.
   * - ``axi_aresetn``
     - one ``clk_axi`` period (2 core cycles) while ``clk_axi`` runs
     - The AXI4-Lite slave and the configuration registers are reset at the
       first ``clk_axi`` edge that samples the port low, and outstanding
       transfers are abandoned, a handshake on that edge included. The
       ready and valid outputs open after two ``clk_axi`` edges that sample
       it high.

Drive ``axi_aresetn`` like the other ``axi_`` inputs while ``clk_axi`` runs:
it changes only in a core cycle that follows a ``clk_axi`` edge. From L
until the first ``clk_axi`` edge after release (E+3) it may change at any
core edge. A pulse there is taken if it is low at two consecutive core edges
at which ``rst_n`` is also sampled low, or if it is still low at E+3, and the
AXI4-Lite side is then reset at E+3. This is how an ``axi_aresetn`` released
before ``rst_n`` at power-up takes effect.

Every path between an AXI4-Lite port and a register of the block is timed
over a whole ``clk_axi`` period. Every AXI4-Lite output comes from a
``clk_axi`` flip-flop, gated by a core-clock flip-flop
(``u_reset.axi_outputs_open``) that closes the outputs from L+2 and opens
them at E+3. It changes at no other edge, and ``clk_axi`` has no edge
between the two, so its paths to the outputs are timed over a whole
``clk_axi`` period as well. The block has no path from an input port to an
output port.

The one path from ``axi_aresetn`` into a core-clock flip-flop is the first
stage of the synchronizer above (``u_reset.aresetn_sync_meta``). The
constraints bound it by a maximum delay of one ``clk_axi`` period from the
port, input delay included, and keep its hold check. In run r43 that bound
holds with +938.5 ps at SS. The other paths from ``axi_aresetn`` go to
``clk_axi`` flip-flops and count from ``clk_axi`` in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Mode
     - Launch and capture
     - Setup window (run r43, SS)
     - Hold window (run r43, FF)
   * - ``func``
     - ``clk_axi`` to ``clk_axi``, and the bound into the synchronizer
     - the port's 910 ps budget, with +938.5 ps left into the synchronizer
     - +20.7 ps into ``u_axi.release_edges[0]`` (``make port-windows`` on
       run r43's parasitics)
   * - ``shift``
     - ``clk`` at 10 ns to ``clk`` (every register sees every edge)
     - the 40% budget of 4,000 ps, with +5,579.7 ps left at FF
     - +25.4 ps into ``u_axi.release_edges[0]``

In scan shift ``axi_aresetn`` goes straight to flip-flops that ``clk``
clocks at every edge, so the top's arrival decides their hold. The shift
constraints count its earliest change from the mean ``clk`` arrival at the
block's registers (input delay 0 ps). The top must therefore not let
``axi_aresetn`` change earlier than 25.4 ps before the mean ``clk`` arrival
at the block in scan shift (run r43; 23.9 ps in run r37, version 2.2). The simplest way is to hold it high, or at a constant
level, for the whole of a shift, as a test controller does with a reset.

Ending a render pass
--------------------

Software ends a render pass with a flush (*Fragment merging unit
interface*, sections Registers and Flush), as follows:

1. Wait until the rasterizer has handed the last group of the pass to the
   block (its last ``rast_valid`` and ``rast_ready`` handshake).
2. Read ``STATUS`` until bit 26 (``pipe_empty``) reads 1. The bit is high
   when no group waits in the intake buffer, no run with a valid quad is in
   the route, read or merge stage, and no flush waits. The tile ends of the
   last group act before any flush that you write after such a read, also
   when the group holds no valid quad.
3. Write ``CTRL`` with bit 1 set, ``wstrb[0]`` high and bit 0 at the
   ``merge_enable`` that you want (``0x3`` keeps merging on).

Every slot that is still open then closes, and the records of the pass
leave in ring order as fast as dispatch takes them, without waiting for
``IDLE_TIMEOUT`` or a tile end. ``STATUS`` bits 8:0 read 0 from the second
cycle after the last of them has been read for dispatch.

A flush written while a pass is still in flight loses nothing. It closes
the slots that are open when it acts, and every slot that the run passing
the merge stage in that cycle allocates. Quads that arrive after it and
would have merged into those slots open new slots instead, so the pass
gives more records, each still in primitive order, and the throughput and
the latency bound do not change. A flush that meets a stall of the merge
stage waits for it and is never lost. A write to ``CTRL`` without bit 1,
or with ``wstrb[0]`` low, does not flush. If you flush before bit 26 reads
1, a group still held in the pipeline (by dispatch back-pressure, for
example) opens its slots after the flush, and with the time-out off they
stay open until the next tile end or flush.

Dispatch back-pressure
----------------------

``STATUS`` bit 27 (``dispatch_held``, *Fragment merging unit interface*,
section Dispatch held) shows that shader dispatch holds the block back. A
read returns it high when shader dispatch held back a beat that the block
offered in either core cycle of the ``clk_axi`` period that ends at the
read. Both cycles count, so a dispatcher that is ready only in every
second cycle, in step with ``axi_phase``, is seen by every read while beats
wait. Bit 24 shows the other side, the block holding the rasterizer back. When dispatch holds the
block back for long while the rasterizer keeps sending, the ring fills and
both bits read high.

Each read samples one ``clk_axi`` period, and the slave takes a read at most
on every second ``clk_axi`` edge, so a series of reads does not see every
held cycle. To measure how much dispatch holds the block back, take
``DISPATCH_STALLS`` through ``SNAPSHOT`` instead. It counts every cycle with
``disp_valid`` high and ``disp_ready`` low.

After ``rst_n`` the bit reads low until dispatch holds back a new record. A
read that the reset holds is answered after it with the value of its own
edge, which can be high.

Power
-----

The supply pins are ``VDD`` and ``VSS`` at 0.7 V nominal, as M7 straps over
the core. The chip feeds them from its bump field on M7, and the block
assumes this bump plan:

* VDD bumps and VSS bumps each lie on a 50 um square grid, the VSS grid
  moved by half a pitch in x and y.
* Pads are 16 um wide, and each pad feeds every M7 strap of its net under
  it. Each such strap under a pad is one feed point, in the middle of the
  part of the strap that the pad covers.
* The block's phase on that field is fixed in the flow's settings
  (``BUMP_VDD_ORIGIN`` in flow/config.mk) before the macros and the grid
  are placed: a VDD bump centre at (10.293, 3.11) um from the block's
  origin, and so a VSS bump centre at (35.293, 28.11) um (version 2.2; (10.104,
  2.975) um on the outline of versions 2.0 and 2.1). The macro columns
  and the M7 bands stand under that field.

Place every copy of the block at that phase plus a multiple of 50 um in x
and y, so that each copy sees the same pads over the same straps. At any
other offset, run the static IR analysis again.

A mirrored or rotated copy sees the same pads over the same straps when a
VDD bump centre lies at the offset below from the copy's placement point
(the lower left corner of its outline as placed, as in DEF), plus any
multiple of 50 um. A VSS bump centre then lies 25 um further in x and y.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Orientation
     - VDD bump from the placement point (um)
     - Why
   * - R0
     - (10.293, 3.11)
     - The phase of the block as drawn.
   * - MY
     - (10.293, 3.11)
     - The die is 170.586 um wide, which is 150 um plus twice 10.293 um, so
       the pad columns of both nets lie symmetric about the die's vertical
       centre line and the mirror maps each column of a net onto another.
   * - MX
     - (10.293, 28.11)
     - The die is 131.22 um high, which is 125 um plus twice 3.11 um. The
       mirror turns the VDD rows at 3.11 um from the south edge into rows
       at 3.11 um from the north edge, which lie at 28.11 um modulo 50 um
       from the placement point.
   * - R180
     - (10.293, 28.11)
     - Both mirrors at once.

With a chip's VDD bump field on the 50 um grid through the chip origin, R0
and MY copies are therefore placed at (39.707 + 50i, 46.89 + 50j) um and MX
and R180 copies at (39.707 + 50i, 21.89 + 50j) um. At these offsets every
orientation puts a VDD pad over the same M7 straps of the block, at the same
places, as R0 does, and the same holds for VSS. These offsets come from the
die size and the bump phase alone. The static IR analysis was run on the
block as drawn (R0) only, and no analysis was run on a mirrored or rotated
copy. The chip must also keep its own routing grid at the block's M5 and M7
pins, which the offsets above do not ensure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run r43)
     - VDD
     - VSS
   * - Pad columns (x, um)
     - 10.3, 60.3, 110.3, 160.3
     - 35.3, 85.3, 135.3
   * - Pad rows (y, um)
     - 3.1, 53.1, 103.1
     - 28.1, 78.1, 128.1
   * - Pads over the block that cover a strap
     - 12
     - 9
   * - Feed points, one a strap under a pad
     - 72
     - 54
   * - Current of the rail in the drop analysis
     - 63.7 mA
     - 63.7 mA
   * - Current per pad
     - 1.9 to 9.8 mA
     - 3.5 to 11.4 mA
   * - Current per feed point
     - 0.07 to 2.97 mA, mean 0.88
     - 0.36 to 3.09 mA, mean 1.18
   * - Static IR drop, limit 2.5% (17.5 mV)
     - 4.45% (31.2 mV), missed (4.30% in run r37)
     - 5.75% (40.3 mV), missed (4.63% in run r37)

The currents come from ``make feed-currents`` on the drop analysis of the
run. The block does not meet the drop limit. The worst points of run r43
are a buffer in the south macro row's pin channel under a VSS pad column
(VDD, 142.2, 24.6 um) and a clock leaf buffer west of the first macro
column (VSS, 17.1, 11.9 um); in run r37 they were two clock leaf buffers,
in the north row's channel and west of the first column. In run r29 they were logic
rows far from a pad column of their net: rows of
the other net in the channels between the macros, whose current leaves the
channel through one strap of that net, and VSS at the west edge, which lies
18 to 34 um from the nearest VSS pad column. Three grid attempts were made
under the revised current budget (25% of the tracks) after the three of
version 1.0, and version 1.2 lowered the logic power by 29% and held the
channels of the macro rows to 30% cell density, which took the drop from
4.70% and 4.51% (run r11) to 3.78% and 3.38% (*Fragment merging unit plan*,
Power grid and Power). If the chip joins each strap along the
whole part under its pad rather than at one point, ``make power_sources
FEED_STEP=2`` writes a model of that, which was not analysed on this layout.
The limit holds for one point a strap. A VSS pad column nearer the west edge, or a
finer bump field over the channels, is the chip-level remedy. The block is
checked against the whole 17.5 mV with its feed points at the bumps. If
the chip puts a grid level between the bumps and the block, the drops of
the two levels add, and the block's limit must then be tightened to its
share and the block checked again.

The power estimate of run r43 is 44.6 mW at TT (44.4 mW in run r37, 44.2 mW
in run r29, of which 14.4 mW is logic; 14.6 mW in run r14, 20.4 mW in run
r11), and 29.8 mW of it the macros (the estimates below and 1.8 mW
at their pins). It is an estimate, for two reasons. The SRAM macros have typical-only timing and power views, and their
power is taken from the specification's estimates of 3.0 mW for each
scoreboard macro and 2.0 mW for each pending-buffer macro (28 mW for the
twelve). The logic's power is sign-off's estimate at TT, with the activity
of the sustained workload of the testbench up to the end of its strips.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
stitched by location after placement. ``scan_en`` high selects shift, and
``clk`` then runs at 100 MHz. The clock gate of ``clk_axi`` passes every
edge while ``scan_en`` is high, so every register shifts. Hold ``scan_en``
low in functional operation. ASAP7's scan flop has an inverted output, so
data can invert along a chain, and the netlist gives the order of each
chain. In run r11 the chains held 1,366 and 1,367 flops each (10,932 in
all). Spare flops are in no chain (see below).

Spare cells
-----------

The flow places spare-cell clusters in the logic rows, about one for every
25 um square, so that a later change can be made in the metal layers alone.
Each cluster contains a NAND2x1, a NOR2x1, two INVx1, an AO21x1, an AO22x1
and an SDFHx1 scan flop. The AO22x1 serves as a multiplexer, because the
library has none. Every input is tied low through the cluster's TIELOx1,
and every output is left open. Note that the SDFHx1 gives only an inverted
output, as do the NAND, NOR and inverter cells, so a change that needs the
true value must spend a gate on it.

Spare flops are outside the scan chains. The stitcher and the chain checks
skip them by name (``spare_*``). The layout of run r29 holds 35 clusters,
280 cells and 31.13 um² in all. ``make spare-cells`` writes the list of
spare cells with their places from the final layout, and
``doc/spare_cells.tsv`` is the committed copy that sign-off's ``rebuilt``
check holds to it. A later metal-only change
takes its gates from that list and takes their inputs off the tie cell. If
it brings a spare flop into use, it must stitch that flop into a chain or
list it as an unscanned flop.

Hand-off views
--------------

``make views`` writes every view into ``build/views`` from the final routed
database, after the hold ECO stage, and then checks them. Every input is a
make variable, so you can also write the views of another run's results::

    make views VIEWS_RESULTS=RESULTS_FOLDER VIEWS_DIR=OUT_FOLDER VIEWS_WORK=SCRATCH_FOLDER

``VIEWS_ODB``, ``VIEWS_DEF``, ``VIEWS_NETLIST`` and ``VIEWS_GDS`` name
single files where the final database is not ``6_final`` of that folder.
The logs of every session, and the checks' output, stay in ``VIEWS_WORK``.
``make check-views`` repeats the checks alone, and ``make test-views`` shows
each check failing on its bad input in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - File
     - Content
   * - GDS
     - ``fmu.gds``
     - Routed layout merged with the kit's cells and the twelve macros.
   * - LEF abstract
     - ``fmu.lef``
     - Outline, signal pins, ``VDD`` and ``VSS`` on M7, and obstructions over
       M1 to M7.
   * - Liberty
     - ``fmu_SS.lib``, ``fmu_TT.lib``, ``fmu_FF.lib``
     - One timing model for each corner: SS (0.63 V, 100 C), TT (0.7 V,
       25 C) and FF (0.77 V, 0 C). Paths inside the block are not in the
       model.
   * - Netlist
     - ``fmu.v``
     - Final gate netlist, scan chains stitched, macros as instances.
   * - SPEF
     - ``fmu_SS.spef``, ``fmu_TT.spef``, ``fmu_FF.spef``
     - Parasitics extracted from the final layout in each corner's session.
       The kit has one set of extraction rules, so the three files hold the
       same extraction.
   * - SDC
     - ``fmu_func.sdc``, ``fmu_shift.sdc``
     - The block's constraints for each mode, flat, with every port delay
       as a number against a named reference register. They read no other
       file.

The constraints in ``constraints/`` place the port delays at the mean
clock arrival with a procedure of the sign-off set-up, which is not part
of the hand-off. The views therefore take their SDC files from the timer after
it has read the project's constraints at SS, so the reference register of
each clock is the one nearest the mean arrival at SS. The flow's repair
constraints, which free ``scan_en``, are not a view.

Each view is checked as it is written. The figures below are from the views
of run r11; the views of run r14 passed the same checks (40 layers, the
same pins, largest model difference 0.67 ps of 5.38 allowed), and so did
those of runs r43 and r44 (largest model difference 0.34 ps of 5.47 allowed
and 0.64 ps of 3.83 allowed).

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - View
     - Check
     - Run r11
   * - GDS
     - Every layer with shapes must be a layer of the seven-layer set-up, and
       none may lie above M7 (``scripts/check_gds_layers.py``).
     - 40 layers, metals M1 to M7, pass
   * - LEF abstract
     - Outline equal to the final DEF's die, every netlist port a pin on its
       interface's edge and layers, supply pins on M7 alone, obstructions on
       each of M1 to M7 and none above. The abstract is then read back with
       the kit's LEF files and placed in an empty die
       (``scripts/check_abstract.tcl``).
     - 1,283 signal pins, pass
   * - Liberty
     - Compared at its own corner with the block's timing from the database,
       that corner's SPEF and the ``func`` SDC (``scripts/compare_views.tcl``,
       below).
     - 14 figures at each corner, largest difference 0.83 ps, pass
   * - SDC
     - No ``source`` line and no call of that procedure. The ``func`` file is read back
       by each model session and the ``shift`` file by the abstract session.
     - pass
   * - Netlist, SPEF
     - Copied or extracted from the final database, and used by the model
       comparison.
     - not checked on their own

Using the timing models
-----------------------

The models are written in one session for each corner, with only that
corner loaded, from the ``func`` constraints without their driving cells. A
driving cell on the clock port would otherwise be counted into every arc.
The model constraints also leave out the flip-flop that closes the
AXI4-Lite outputs through the block reset (section Speed grades gives its
figures).
Every arc is related to the ``clk`` pin.

* Setup and hold arcs include the block's 5% timing derate, and no clock
  uncertainty. Set your uncertainty at the chip level.
* Clock-to-output arcs include no derate, so the chip's own cell derate
  applies to them as to any cell. Apply the same 5% early and late derate.
* Arcs of the ``axi_`` ports carry the latency of ``clk_axi`` inside the
  block, counted from the ``clk`` pin. The model does not know that
  ``clk_axi`` runs at half the rate, so time these ports as two-cycle paths
  of ``clk`` (see Clocks).

``scripts/compare_views.tcl`` compares each model with the block at its
corner. For each interface (``rast_``, ``disp_``, ``axi_`` and ``rst_n``) it
takes the port with the least slack, and compares its setup and hold at the
input pins and its late and early clock-to-output at the output pins. The
model is read at zero clock and data slew and at the port's load of the
constraints, and the clock uncertainty is left out of the block's figure, as
it is of the model's. A figure fails when the two differ by more than 1% of
the block's figure or 0.5 ps, whichever is larger. The largest differences
in run r14:

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 18 22

   * - Corner
     - Figure
     - Block (ps)
     - Model (ps)
     - Allowed (ps)
   * - SS
     - ``disp_valid``, clock to output, late
     - 537.93
     - 538.60
     - 5.38
   * - TT
     - ``disp_valid``, clock to output, late
     - 390.62
     - 390.93
     - 3.91
   * - FF
     - ``disp_valid``, clock to output, late
     - 308.48
     - 308.71
     - 3.08

For the ``axi_`` ports the comparison takes its setup figure at the ``axi_``
input with the least setup slack. In run r43 that is ``axi_araddr[9]``
(757.56 ps for the block and the model at SS), since every ``axi_`` input
is now captured by a ``clk_axi`` flip-flop a whole ``clk_axi`` period
after the edge that launches it. Up to version 2.1 it was ``axi_aresetn``,
whose core-clock flip-flops captured it one ``clk`` cycle after that edge.
In run r14,
``build/views_work/compare_SS.log`` gives this figure as -53.20 ps for the
block and for the model (-24.96 ps in run r11, -23.1 ps in the release run
r09 of version 1.0).
It is the setup arc of ``axi_aresetn`` to ``clk`` in the SS model at zero
slew, and not a slack. The negative value means that the data may arrive up
to 53.2 ps after the edge at the ``clk`` pin. The worst setup slack of
the sign-off at SS is +23.7 ps in run r14, on the path from ``axi_aresetn``
to ``u_reset.axi_output_open[1]`` (+18.3 ps in run r11).

Technology set-up
-----------------

The block and the chip must use the same seven-layer set-up. The build
derives it from the installed ASAP7 platform of the flow with
``scripts/derive_tech.tcl``, a deliverable of this block. You run it as
``make platform``, or directly::

    tclsh scripts/derive_tech.tcl OUT_FOLDER [KIT_FOLDER]

The kit folder defaults to the ASAP7 platform under ``FLOW_HOME``, and the
output folder must be empty or an earlier derivation. The script removes M8,
M9 and the cut layers V7, V8 and V9, with everything that names them:

* In the technology LEF, the five layers, the vias ``VIA78``, ``VIA89`` and
  ``VIA9Pad``, and the via rules ``M8_M7``, ``M9_M8`` and ``Pad_M9``.
* In KLayout's technology and layer properties, their layer-map entries,
  connections, symbols and display entries.
* In the RC settings, the via values of V7 and V8, and in the track set-up
  the M8 and M9 tracks.
* In the extraction rules, every table of M8 or M9 and every table measured
  against them. The Pad level, whose tables are empty, moves down from 10
  to 8 to follow the derived LEF.

Every other file of the kit is linked unchanged, so the kit's cells, GDS,
Liberty and decks still apply. The script stops with an error if a derived
file still names a removed layer. ``make test-tech`` checks a fresh
derivation against the full list above, and then damages a copy with each
case in ``tests/cases/`` (a LEF that keeps V7, one that loses M7, extraction
rules that lose an M7 table), each of which the test must find.

Releases
--------

Version 3.1 changes the RTL of both grades, the ring-head rule under ring
pressure and the AXI4-Lite outputs through the block reset (section Resets),
and lays out both again on the outlines of version 3.0, at the same bump
offsets. Its views come from the layouts of runs r43 and r44. Version 3.0
builds from 83e8d36 (tag ``v3.0``).

Version 3.0 adds the 1.0 GHz grade (section Speed grades) with the RTL and
bench of version 2.2. The 880 MHz grade keeps the layout and views of
version 2.2 (the same final DEF, rebuilt by the release run). ``make
signoff`` at the release commit builds and signs off both levels, and
``make views`` and ``make GRADE=fast views`` write each grade's views into
``build/views`` and ``build/views_fast``. A copy of the 1.0 GHz grade is
0.054 um wider than one of the 880 MHz grade, so its bump offsets differ by
0.027 um in x.

Version 2.2 changes the AXI4-Lite side and its resets (section Resets) and
is laid out again on an outline one row and seven sites larger than that of
versions 2.0 and 2.1, with the bump phase at the new die's centre (section
Power). Its views come from the layout of run r37. Version 2.1 builds from
29cd5f2 (tag ``v2.1``) and version 2.0 from ca6bd5c (``v2.0``), both with
the layout of run r29, and releases 1.2, 1.3 and 1.4 from a5bbbd9, 7c67ca7
and a9e5ae2 (``v1.2``, ``v1.3`` and ``v1.4``). Check out the commit with
``git checkout`` and run ``make signoff``, which builds and signs off every
layout up to that release. There, 1.3 is built as an ECO of the layout of
1.2 and 1.4 as a metal-only change of 1.3, and the view targets of that
commit write its views. The locked limits of those two levels stay in
``signoff/``, so that a further metal-only change of a released version can
be signed off from its commit.

A copy of version 2.2 must be placed at the bump offsets of this version
(section Power), which differ from those of versions 2.0 and 2.1 by
0.189 um in x and 0.135 um in y. The reset rules of section Resets replace
those of version 2.1 where they differ: the outputs close at the first
``clk_axi`` edge that samples ``axi_aresetn`` low, a handshake on that edge
is abandoned, and a pulse of ``axi_aresetn`` while ``clk_axi`` is stopped
must be low at two core edges at which ``rst_n`` is also low.

Open items
----------

Neither grade is signed off.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Figure and cause
   * - Static IR drop, 880 MHz
     - 4.45% on VDD and 5.75% on VSS against 2.5% (run r43; 4.30% and 4.63%
       in run r37), worst in the places on record: VDD in a macro row's pin
       channel under a VSS pad column, and VSS at a clock leaf buffer west
       of the first macro column (see Power). The trials of run r28 are in
       *Fragment merging unit plan*, Power grid.
   * - Static IR drop, 1.0 GHz
     - 5.62% on VDD and 4.19% on VSS against 2.5% (run r44; 5.15% and 4.36%
       in run r41), worst in the same places: VDD at the north edge under a
       VSS pad column (91.8, 125.0 um), VSS west of the first macro column
       (17.4, 16.2 um).

Setup and hold are met in both modes at every corner for both grades (run
r43: setup +41.3 ps at SS, hold +9.3 ps at FF; run r44: setup +52.4 ps at
SS, hold +10.8 ps at FF). The views of version 3.1 come from the layouts of
runs r43 and r44, those of version 2.2 and of the 880 MHz grade of version
3.0 from the layout of run r37, those of the 1.0 GHz grade of version 3.0
from that of run r41, and those of versions 2.0 and 2.1 from run r29. Releases
1.2, 1.3 and 1.4 write their own views at their commits. The runs table
gives the figures of each layout.
