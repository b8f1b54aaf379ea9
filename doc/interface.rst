Fragment merging unit interface
===============================

The fragment merging unit (``fmu``) takes groups of four 2x2 quads from the
rasterizer, joins the coverage of consecutive edge-adjacent primitives that
fall on the same quad into one pixel-rate invocation, and sends the
invocations to shader dispatch in primitive order. This document gives
everything that can be seen at the ports and registers. You can verify the
block from it alone.

The rasterizer port carries a group of four quads, one in each of four port
lanes. Inside, the block has two quad lanes (``LANES`` = 2), so a group of
four valid quads passes into the pipeline in two cycles. Every port is
registered at the block boundary, and every ready signal comes from
flip-flops, with no input in its path.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk``
     - in
     -
     - Core clock, 880 MHz (1.136 ns). 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - ``clk``
     - Block reset, synchronous, active low.
   * - ``rast_valid``
     - in
     - ``clk``
     - A quad group is offered on ``rast_data``. Once ``rast_valid`` is
       high, ``rast_valid`` and ``rast_data`` must hold until the handshake.
   * - ``rast_ready``
     - out
     - ``clk``
     - The block takes the group in this cycle if ``rast_valid`` is high.
   * - ``rast_data[639:0]``
     - in
     - ``clk``
     - Four 160-bit lanes. Lane ``i`` is ``rast_data[160*i+159:160*i]``.
   * - ``disp_valid``
     - out
     - ``clk``
     - A dispatch beat is offered on ``disp_data``.
   * - ``disp_ready``
     - in
     - ``clk``
     - Shader dispatch takes the beat in this cycle.
   * - ``disp_data[511:0]``
     - out
     - ``clk``
     - Four 128-bit record positions. Record ``j`` is
       ``disp_data[128*j+127:128*j]``. Only positions 0 to ``LANES``-1
       carry records.
   * - ``axi_aresetn``
     - in
     - ``clk_axi``
     - Reset of the AXI4-Lite slave and the configuration registers,
       synchronous, active low. Taken at the ``clk_axi`` edges, and by a
       core-clock synchronizer while ``rst_n`` holds ``clk_axi`` stopped
       (section Resets).
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     - ``clk_axi``
     - Write address channel.
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - ``clk_axi``
     - Write data channel.
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - ``clk_axi``
     - Write response channel.
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     - ``clk_axi``
     - Read address channel.
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - ``clk_axi``
     - Read data channel.
   * - ``axi_phase``
     - out
     - ``clk``
     - High in exactly the core cycles that end on a rising edge of
       ``clk_axi``.
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk``
     - Scan chain inputs and outputs. The chains are stitched after
       placement. In the RTL ``scan_out`` is driven low.

Clocks
------

``clk_axi`` is ``clk`` divided by two inside the block by a clock gate whose
enable toggles every core cycle. It has a rising edge at the end of every
second core cycle, and the AXI4-Lite master outside the block runs on the same
divided clock. ``axi_phase`` is high in the core cycle that ends on a
``clk_axi`` rising edge, so an outside master on ``clk`` can sample the
AXI4-Lite ports at the right edges. All AXI4-Lite ports are timed against
``clk_axi``. ``clk_axi`` does not run while ``rst_n`` is low. If ``rst_n`` is
first sampled high at core edge E, the ``clk_axi`` rising edges are at core
edges E+3, E+5, E+7 and so on.

Every path between an AXI4-Lite port and a register of the block is timed
over a whole ``clk_axi`` period. The inputs, ``axi_aresetn`` among them, go
to ``clk_axi`` flip-flops. Every AXI4-Lite output comes from a ``clk_axi``
flip-flop, closed through the block reset by a core-clock flip-flop that
changes only at core edges L+2 and E+3 (section Resets). ``clk_axi`` has no
edge between the two, so the paths from that flip-flop to the outputs have a
whole ``clk_axi`` period as well. No AXI4-Lite port is timed against a core
edge in the middle of a ``clk_axi`` period, and no AXI4-Lite input reaches an
output without a flip-flop between them. The one input that a core-clock
flip-flop also samples is ``axi_aresetn``, through a two-flip-flop
synchronizer whose value acts only while ``rst_n`` holds ``clk_axi`` stopped
(section Resets).

Quad lane
---------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - The lane carries a quad.
   * - 1
     - ``tile_end``
     - Tile slot ``tile`` ends after this lane in stream order. Read whether
       or not ``valid`` is set.
   * - 2
     - ``tile``
     - Tile slot (0 or 1) of the quad, or of the tile end.
   * - 6:3
     - ``qx``
     - Quad column in the 32x32 tile (0 to 15).
   * - 10:7
     - ``qy``
     - Quad row in the tile (0 to 15).
   * - 26:11
     - ``coverage``
     - Sample coverage. Bit ``4*p+s`` is sample ``s`` of pixel ``p``, where
       pixel ``p = 2*y + x`` in the quad.
   * - 50:27
     - ``zmin``
     - Least depth of the quad's covered samples, unsigned.
   * - 74:51
     - ``zmax``
     - Greatest depth of the quad's covered samples, unsigned.
   * - 98:75
     - ``prim``
     - Primitive ID.
   * - 159:99
     - ``key``
     - Shader-state key.

Stream order is lane 0 to lane 3 within a group, and group by group. The
rasterizer keeps these rules:

* Primitive IDs do not decrease in stream order. They are compared modulo
  2^24, and two IDs that are compared are less than 2^23 apart.
* Every quad of one primitive carries the same ``key``.
* ``zmin`` is at most ``zmax``.
* One primitive covers a quad position at most once.

A lane with ``valid`` set and zero ``coverage`` is treated as empty. A quad
whose ``zmin`` is greater than its ``zmax`` breaks the rules above. It is
kept and dispatched, but it never merges into an earlier quad. A group
with no valid lane and no tile end is accepted and has no effect.

Group intake
------------

One ``rast_`` handshake takes the whole group of four port lanes. The group
then enters the pipeline in lane sets of ``LANES`` port lanes, in lane order,
one set a cycle. Set ``n`` holds port lanes ``LANES*n`` to
``LANES*n+LANES-1``, so with ``LANES`` = 2 the sets are lanes 0 and 1, then
lanes 2 and 3.

Only a set that holds a valid quad takes cycles of its own, and a quad that
is treated as empty counts as no quad. The tile ends of a set without a valid
quad enter with the first run of the next set of the group that holds one.
When no later set of the group holds a valid quad, all the remaining tile
ends of the group enter together in one cycle, as a run without a quad. A
group with no valid quad and no tile end still takes one cycle.

Tile ends that enter with a later run in this way take effect one cycle
before that run reaches the merge stage, right after the run ahead of it
passes that stage, which is the same place in stream order. For the first
run of a group that nothing holds, that is 3 cycles after the group's
handshake. For example, with a slot of tile slot 0 open, a group taken in
cycle 0 that holds only a tile end of tile slot 0 closes the slot in cycle 3,
and with dispatch ready and no record ahead the slot is dispatched in cycle
8. A tile end in a set with a valid quad takes effect with its run, at
its place among the run's lanes.

Quads that meet on one scoreboard bank are serialized. A set takes one cycle
for each run of its lanes without a repeated bank, in lane order, where only
lanes with a valid quad count. The bank of a quad is ``{qy[0], qx[0]}``, so
an aligned 2x2 stamp of quads uses four banks. The lanes that enter in one
cycle form a run, and a run reaches the merge stage as a whole. A run never
holds lanes of two sets.

A group therefore takes one cycle for each run of its sets that hold a valid
quad, one more cycle if a tile end lies in a set after the last of them, and
at least one cycle.

The group at the route stage issues its runs while one more group can wait
behind it in the intake skid buffer. ``rast_ready`` is low in a cycle exactly
when a group waits in the skid buffer. That happens after an edge that takes
a group while the group at the route stage does not issue its last run,
because it still has runs to issue or the merge stage holds the pipeline.
``rast_ready`` is high again after the edge at which the group at the route
stage issues its last run. With full groups of two cycles back to back,
``rast_ready`` is high in every second cycle and a group is taken in each of
those cycles.

These examples are for ``LANES`` = 2:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Group
     - Cycles
   * - Four valid quads on four banks
     - 2
   * - One valid quad in lane 2 or 3
     - 1
   * - Valid quads in lanes 0 and 3
     - 2
   * - No valid quad, ``tile_end`` in lane 1
     - 1
   * - No valid quad, ``tile_end`` in lanes 1 and 3
     - 1
   * - ``tile_end`` alone in lane 0, one valid quad in lane 2
     - 1
   * - One valid quad in lane 0, ``tile_end`` alone in lane 3
     - 2
   * - No valid quad and no tile end
     - 1
   * - Four valid quads, lanes 0 and 1 on one bank, lanes 2 and 3 on two others
     - 3

Invocation record
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - The record holds an invocation.
   * - 1
     - ``merged``
     - The invocation holds samples of two primitives.
   * - 2
     - ``tile``
     - Tile slot.
   * - 6:3
     - ``qx``
     - Quad column.
   * - 10:7
     - ``qy``
     - Quad row.
   * - 26:11
     - ``coverage``
     - Samples to shade, the OR of both primitives' coverage.
   * - 42:27
     - ``second``
     - Samples that belong to primitive ``prim + 1``. Zero unless merged.
   * - 66:43
     - ``prim``
     - Primitive ID of the first primitive.
   * - 127:67
     - ``key``
     - Shader-state key.

A beat carries one to ``LANES`` records (one or two) in positions 0 to
``LANES``-1. Valid records come first and are in ring order (record 0 is the
oldest). A record with ``valid`` low is all zeros. Positions ``LANES`` to 3
are always zeros, and ``disp_data`` is all zeros while ``disp_valid`` is low.

Merging
-------

Each quad position of both tile slots has a scoreboard entry that holds the
accumulated coverage, the owning slot of the pending buffer, the depth range
and a hash of the state key. Every quad that is not merged gets a new slot
in the pending buffer, a ring of 256 slots allocated in stream order, and
becomes the owner of its position's entry.

A quad merges into the owner slot of its position when all of these hold:

1. Merging is enabled (``CTRL.merge_enable``).
2. The entry has been written since the last end of its tile slot and since
   reset.
3. The owner slot is open and was allocated at this same position.
4. The owner slot holds one primitive, and that primitive is ``prim - 1``.
5. The quad's coverage and the entry's coverage are disjoint.
6. The quad's ``key`` equals the ``key`` of the previous primitive in the
   stream, which must be ``prim - 1``, and the key hashes are equal.
7. The depth ranges overlap once each is widened by the tolerance:
   ``zmin[23:8] <= entry_zmax + DEPTH_TOL`` and
   ``entry_zmin <= zmax[23:8] + DEPTH_TOL``, where the entry keeps the upper
   16 bits of the merged range and the sums do not wrap.

A merge ORs the quad's coverage into the slot, sets ``second`` to the quad's
coverage and sets ``merged``. An invocation holds at most two primitives, so
the merge also closes the slot. A quad that does not merge is split: it gets a
new slot. If the entry's owner slot was open at this position, that slot
closes, because no later quad can reach it.

Two lanes of one run never meet on one position, because a position always
maps to one bank and lanes that meet on a bank are serialized. Every quad
sees the effect of every earlier quad in stream order, also from the run
one cycle ahead.

Slot closing
------------

A closed slot never reopens. Closed slots are dispatched in ring order. A
slot closes, in stream order with the merges:

* when it merges (it then holds two primitives);
* when its coverage is full (all 16 samples);
* when a newer quad at its position splits from it;
* when a quad with a primitive ID two or more past the slot's primitive
  reaches the merge stage;
* when its tile slot ends (``tile_end``);
* when it is allocated while the ring holds no other slot that has not been
  dispatched, counting slots allocated earlier in the same run. This counts
  the slots in the ring and the records read from it that have not been
  handed to dispatch, and a record counts up to and including the cycle of
  its dispatch handshake;
* when it is one of the eight slots at the ring head while fewer than 16
  slots are free, or while the run at the merge stage has more valid lanes
  than there are free slots;
* in the ``IDLE_TIMEOUT``-th consecutive cycle without a valid quad at the
  merge stage (all open slots close; 0 disables the time-out);
* when a flush acts (section Flush). Every open slot closes, and so does
  every slot that the run passing the merge stage in that cycle allocates,
  after that run's merges.

The first three rules follow from the data alone. The ring rules, the
time-out and the flush depend on timing. The rule for an empty ring gives
the latency bound: a quad that arrives with no older slot in the ring is
dispatched 9 cycles after its intake handshake when dispatch is ready.

A slot is free once it has been read for dispatch. The free slots of a cycle
are 256 less the slots that were allocated and not yet read for dispatch at
the end of the cycle before, which ``STATUS`` bits 8:0 show one cycle later.
Apart from the ring-head rule, a run that waits at the merge stage merges,
splits, allocates and closes nothing until the cycle in which it passes. The
idle count stops at 65,535, so a time-out written after a longer idle stretch
closes every open slot in the first core cycle that sees it.

A tile end also clears every scoreboard entry of that tile slot, so quads
after it in stream order never merge into quads before it.

Flush
-----

A flush closes every open slot, so that the records of a render pass leave
without waiting for ``IDLE_TIMEOUT`` or a tile end. You request one by
writing ``CTRL`` with bit 1 set and ``wstrb[0]`` high. The same write sets
``merge_enable`` from bit 0 as any ``CTRL`` write does. Write bit 0 with
the value that you want (``0x3`` keeps merging on). A write with
``wstrb[0]`` low, a write to another register and a write that gets
``SLVERR`` do not flush.

Let W be the core cycle that ends on the ``clk_axi`` edge that takes the
write. The block takes the request in cycle W+1, and the flush acts in
cycle W+2 or, if the run at the merge stage waits in that cycle (section
Ordering and flow control), in the first later cycle in which that stage
passes its run. It acts after the merges of the run that passes in that
cycle, closes every open slot and every slot that this run allocates, and
leaves every later run alone. A run that nothing holds reaches the merge
stage 4 cycles after the intake handshake of its group, one more cycle for
each run ahead of it in the group, and one more for each cycle that its
group waits in the skid buffer. A group taken in cycle W-1 or later is
therefore always after the flush. The tile ends that enter with its first
run act one cycle ahead of that run (section Group intake), so for a group
taken in cycle W-1 they can act in the flush's own cycle. Because the flush
only closes slots, the result is the same as if they acted after it.

A flush only closes slots. It allocates nothing, dispatches nothing out of
ring order, clears no scoreboard entry and counts nothing, and it changes
neither the latency nor the throughput. Its slots are dispatched as any
closed slot is (section Latency and throughput).

Each write that the slave takes gives one flush. Because the slave takes a
write at most on every second ``clk_axi`` edge, two flush writes are at
least 4 core cycles apart, and each one acts in its own cycle. Requests
that wait through the same merge-stage stall act together, as one flush. A
request taken in the very cycle in which a waiting flush acts does not join
it. It acts in the next cycle in which the merge stage passes or is idle,
and closes the slots that are open then and those that the passing run
allocates. A write taken while ``rst_n`` is low, before the reset reaches
the logic, is dropped with everything else that the reset clears, and no
flush acts after the reset because of it.

End a render pass as follows:

1. Wait until the rasterizer has handed over the last group of the pass.
2. Read ``STATUS`` until bit 26 (``pipe_empty``) is high.
3. Write ``CTRL`` with bit 1 set.

Every record of the pass is then dispatched as fast as dispatch takes it,
with no need to wait for ``IDLE_TIMEOUT`` or to send a tile end. Do not
write the flush before bit 26 is high. A group that is still in the
pipeline, for example one held by dispatch back-pressure, would open its
slots after the flush, and with the time-out off they stay open until the
next tile end or flush.

Ordering and flow control
-------------------------

* Records leave in the order in which their slots were allocated, which is
  the stream order of their first quads.
* A group enters in runs, one a cycle, as section Group intake gives, and
  ``rast_ready`` is low while a second group waits behind it.
* The merge stage holds a run with a valid quad while the run cannot fit in
  the ring (section Slot closing) or while a pending-buffer write queue holds
  more than six merges at the start of the cycle.
* ``disp_valid`` stays high until ``disp_ready`` takes the beat, and the beat
  does not change while it waits.

The pending buffer is eight macros in four pairs, and each macro takes one
write a cycle. The writes of a run are made in the cycle after the run passes
the merge stage. An allocation into slot ``s`` writes both macros of pair
``s mod 4``, and a merge into slot ``s`` writes one of them, the half that bit
2 of ``s`` selects. A merge waits in its macro's queue when that macro has an
allocation write in that cycle or holds queued merges, or when an earlier
lane of the same run merges into the same macro. A queue writes one merge in
each cycle without an allocation write on its macro. A read for dispatch
takes a queued merge of its slot along, and that entry leaves the queue in
its turn without a write.

Latency and throughput
----------------------

With ``disp_ready`` high, a quad that finds no older slot in the ring and
meets no bank conflict or merge-stage hold has its dispatch handshake in cycle
9 when its intake handshake is in cycle 0. Tile ends never delay it, because
a set of tile ends alone takes no cycle ahead of a valid quad of its group,
and a group of tile ends alone takes one cycle.

A slot that closes in cycle t is dispatched in cycle t+5 when no record is
ahead of it in the ring and ``disp_ready`` is high. In general, the retire
stage takes the oldest slot of the ring that it has not yet taken, and the
next slot with it if that one has closed too. It takes them in the cycle
after the first slot's close at the earliest, and only while fewer than five
beats are taken and not yet handed to dispatch. A dispatch handshake frees
its place from the next cycle. The slots taken together form one beat. They
are read from the pending buffer in the first cycle after the take in which
fewer than four beats are read and not yet handed to dispatch (a handshake
frees its place from the next cycle), and they leave the ring at that read.
With ``disp_ready`` low, five beats taken and four read, a handshake in cycle
h lets the fifth be read in cycle h+1, and its slots are free for the merge
stage in cycle h+2. The beat is offered on ``disp_valid`` 3 cycles after
the read when nothing ahead of it waits.

With every lane valid, stamps on four banks and dispatch always ready, a group
takes ``4/LANES`` cycles rounded up, two cycles with ``LANES`` = 2, and the
next group follows without a gap. That is one quad per internal lane per
cycle. The rate also holds for primitives larger than the ring, because the
ring-head rule frees slots as fast as the lanes allocate them. It holds only
while merges do not meet on one pending-buffer macro. Runs that each merge
twice into one macro (owner slots 8 apart) fill its write queue (section
Ordering and flow control), and the merge stage then waits until the queue
drains.

Registers
---------

The AXI4-Lite slave decodes ``addr[11:2]``. Accesses with ``addr[1:0]`` not
zero, and accesses to addresses not listed, get ``SLVERR`` (``2'b10``), read
as zero and change nothing. ``wstrb`` selects bytes of writable registers. A write to a read-only
register and a read of ``SNAPSHOT`` get ``OKAY`` and change nothing.
``axi_awready`` and ``axi_wready`` are high together after the first
``clk_axi`` edge that samples both ``axi_awvalid`` and ``axi_wvalid`` high and
leaves no write response waiting. ``axi_arready`` is high after the first
edge that samples ``axi_arvalid`` high and leaves no read response waiting.
``axi_bvalid`` or ``axi_rvalid`` is high after the edge that takes the
transfer.
While ``clk_axi`` runs, ``axi_aresetn`` changes only in a core cycle that
follows a ``clk_axi`` edge, as every input on ``clk_axi`` does (section
Resets).
Reset values apply after ``axi_aresetn``. ``rst_n`` leaves the registers as
they are.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``merge_enable``. Bit 1 ``flush``, write one to request a
       flush (section Flush), reads zero. Other bits read zero.
   * - 0x004
     - ``DEPTH_TOL``
     - RW
     - 0x0
     - bits 15:0 depth tolerance in units of ``z[23:8]``.
   * - 0x008
     - ``IDLE_TIMEOUT``
     - RW
     - 0x0
     - bits 15:0 idle cycles before all open slots close; 0 is off.
   * - 0x00C
     - ``STATUS``
     - RO
     -
     - bits 8:0 slots in the ring (allocated and not yet read for
       dispatch), bit 24 intake held, bit 25 merge stage waited in the
       cycle before, bit 26 ``pipe_empty``, bit 27 ``dispatch_held``
       (section Dispatch held). Let R be the core cycle that ends on the
       ``clk_axi`` edge that takes the read. Bits 8:0 give the ring as it
       stood at the end of cycle R-2: a slot counts from the second cycle
       after its run passes the merge stage, and no longer from the second
       cycle after it is read for dispatch. Bit 24 is high when, in cycle
       R-1, the group at the route stage did not issue its last run. A
       full group of two runs sets it for one cycle. Bit 25 is high when
       the merge stage waited in cycle R-1. Bit 26 is that of cycle R. It
       is high when no group is held in the intake buffer, no run with a
       valid quad is at the route, read or merge stage and no flush waits.
       A lone group taken in cycle c holds it low in cycles c+1 to c+3+n,
       where n counts its runs up to the last one with a valid quad, and
       in cycle c+1 alone when it has no valid quad. Its tile ends still
       act by cycle c+3+n, or in cycle c+3 when it has no valid quad, so
       before any flush written after a read that shows the bit high. A
       flush written on the edge of cycle W with nothing in the pipeline
       holds the bit low in cycle W+2.
   * - 0x010
     - ``SNAPSHOT``
     - WO
     -
     - Let W be the core cycle that ends on the ``clk_axi`` edge that takes
       the write. Writing bit 0 copies all counters into their snapshot
       registers, with the events up to cycle W-1. Writing bit 1 clears the
       counters in the same cycle, after the copy, and the events of cycle
       W count after the clear, so nothing is lost or counted twice. Reads
       zero.
   * - 0x020
     - ``QUADS_IN``
     - RO
     -
     - Snapshot of valid quads taken. A group's quads count in the cycle
       in which the group issues its last run, and lanes with ``valid`` set
       and zero ``coverage`` are not counted.
   * - 0x024
     - ``INVOCATIONS_OUT``
     - RO
     -
     - Snapshot of records dispatched.
   * - 0x028
     - ``MERGES``
     - RO
     -
     - Snapshot of quads merged.
   * - 0x02C
     - ``SPLITS``
     - RO
     -
     - Snapshot of quads that did not merge although their position's
       entry, valid at the quad's place in stream order, named a slot that
       was allocated at this position and was open at the start of the cycle
       in which the run passed the merge stage. A quad after a tile end of
       its tile is not counted, and a quad whose owner an earlier lane of
       its run closes is counted.
   * - 0x030
     - ``BANK_STALLS``
     - RO
     -
     - Snapshot of cycles that bank conflicts add: cycles in which a run
       ends before the end of its lane set.
   * - 0x034
     - ``RING_STALLS``
     - RO
     -
     - Snapshot of cycles in which the merge stage waited on the ring or a
       write queue.
   * - 0x038
     - ``DISPATCH_STALLS``
     - RO
     -
     - Snapshot of cycles with ``disp_valid`` high and ``disp_ready`` low.

The counters are 32 bits wide, wrap, and live in the core domain. They are
cleared by ``rst_n``. The snapshot registers are cleared by ``rst_n`` too.

Dispatch held
~~~~~~~~~~~~~

``STATUS`` bit 27 (``dispatch_held``) shows that shader dispatch holds the
block back, as bit 24 shows that the block holds the rasterizer back. It is
high when ``disp_valid`` was high with ``disp_ready`` low in either core
cycle of the ``clk_axi`` period that ends on the edge that takes the read,
that is in the core cycle of the other fields or in the one before it. Both
cycles count, so a dispatcher whose ``disp_ready`` follows ``axi_phase``
is seen by every read while a beat waits. Each read samples its own period
only. The bit counts nothing, and ``DISPATCH_STALLS`` counts the held
cycles.

A core cycle counts only if the block reset does not act on the edge that
ends it. If ``rst_n`` is first sampled low at core edge L (section Resets),
a read taken at edge L+1 or earlier shows the port as it was, and a read
taken at edge L+2 shows only the core cycle that ends on edge L+1.
``clk_axi`` has no later edge while the reset holds, and a read taken at
edge L+1 or L+2 is answered after the reset with the value of its own edge.
After the reset the bit is low until the block offers a record and dispatch
holds it back. ``axi_aresetn`` does not change the bit.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two lanes of one group on one bank
     - Serialized in lane order; the later lane sees the earlier one's
       update.
   * - Two groups in a row on one position
     - The later quad sees the earlier one's scoreboard write, however long
       either group waits.
   * - A merge and a close of one slot in one cycle
     - The close rules are applied after the merges of the same run in
       stream order. A quad at the merge stage that finds its slot closed by
       an earlier quad or an earlier cycle splits.
   * - The idle time-out and a quad in one cycle
     - The time-out counts only cycles with no valid quad at the merge stage,
       so a cycle with a quad restarts the count and closes nothing.
   * - A merge and an allocation on one pending-buffer macro
     - The allocation writes first. The merge waits in that macro's queue and
       is written in a later cycle in which the macro is free.
   * - Retirement and a queued merge of one slot
     - The read takes the queued merge from the queue, so the record always
       includes the merge. The queue entry leaves in its turn without a
       write.
   * - AXI4-Lite read and write of one register on one edge
     - The read returns the value before the write.
   * - A counter read while it counts
     - The copy holds the events up to cycle W-1, where W ends on the
       ``clk_axi`` edge that takes the ``SNAPSHOT`` write, and the counters
       go on counting. A clear in the same write keeps the events of cycle
       W, which count after it, so nothing is lost or counted twice.
   * - ``SNAPSHOT`` and ``rst_n`` in one cycle
     - ``rst_n`` wins; counters and snapshots are zero.
   * - A write to ``CTRL``, ``DEPTH_TOL`` or ``IDLE_TIMEOUT`` while a
       group is in the pipeline
     - The register takes the new value at the ``clk_axi`` edge that takes
       the write. A run uses the ``merge_enable`` and ``DEPTH_TOL`` of the
       core cycle in which it leaves the merge stage, so a run that leaves
       at that edge or earlier uses the old value and every later run the
       new one. The runs of one group leave in different cycles, and a
       write that falls between them gives the group both values. The
       time-out compares its count with ``IDLE_TIMEOUT`` in every core
       cycle.
   * - Write address and write data
     - Both are taken at the same edge, with ``axi_awready`` and
       ``axi_wready`` high together (section Registers).
   * - A flush and a run that passes the merge stage in the cycle in which
       it acts
     - The run merges first. Then every open slot closes, and so does
       every slot that the run allocates. A run one cycle later keeps its
       new slots open.
   * - A flush and the idle time-out in one cycle
     - Both close the same open slots, once. The flush does not restart
       the time-out count, and a run after it closes on its own time-out.
   * - A flush and a tile end in the same run
     - The tile end takes effect at its place among the run's lanes, as
       always. A quad before it can merge and a quad after it splits.
       The flush acts after the whole run and closes every slot that is
       left open, the run's new ones included.
   * - A flush while the run at the merge stage waits
     - The request waits, with ``STATUS`` bit 26 low, and acts in the first
       cycle in which the run passes, closing that run's new slots too. It
       is never lost.
   * - Two flush writes
     - Each write acts as one flush, in its own cycle. Two that wait
       through the same merge-stage stall act once, together.
   * - A flush write and ``rst_n``
     - A write that the reset holds is taken after it and flushes then. A
       write taken while ``rst_n`` is low, before the reset reaches the
       logic, is dropped.
   * - A flush write and ``axi_aresetn``
     - A write that a ``clk_axi`` edge has taken flushes even when the
       reset then abandons its response. A write that the reset abandons
       before an edge takes it does not flush, and neither does a write
       whose handshake falls on the first ``clk_axi`` edge that samples
       ``axi_aresetn`` low (section Resets).
   * - A flush request taken in the cycle in which a waiting flush acts
     - The waiting flush acts alone. The new request acts in the next
       cycle in which the merge stage passes or is idle.
   * - A ``STATUS`` read and ``rst_n``
     - A read at edge L+1 or earlier shows bit 27 of both core cycles of
       its period, and a read at edge L+2 only of the cycle that ends on
       edge L+1. After the reset the bit is low until a record is held
       back.
   * - A flush written together with a new ``merge_enable``
     - The new value applies from the write's edge W as for any ``CTRL``
       write. Runs that leave the merge stage in cycles W+1 and W+2 merge
       under the new value before the flush closes their slots.

Resets
------

Both resets are synchronous and active low. Both are low at power-up, and
``axi_aresetn`` may be released before, with or after ``rst_n``
(version 2.2).

.. list-table::
   :header-rows: 1
   :widths: 18 15 67

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 core cycles
     - Clears the intake, the pipeline, the scoreboard entries (all invalid),
       the pending ring (empty, no open slot), a waiting flush, the write
       queues, the retire pipeline, the counters, the snapshots and the
       clock divider. Quads
       and records in flight are lost. The reset is registered twice inside the block. If
       ``rst_n`` is first sampled low at core edge L, the logic is reset from
       edge L+2. ``rast_ready`` is low after edge L+1, so no group is taken
       at edge L+2, and a group taken at or before edge L+1 is lost.
       ``disp_valid`` is low after edge L+2, and a beat taken at edge L+2 is
       delivered. If ``rst_n`` is first sampled high at core edge E,
       the last reset edge is E+1 and ``rast_ready`` is high after edge E+2.
       ``disp_valid`` stays low until a new record is ready. ``clk_axi`` stops
       after edge L+1 or L+2, whichever is a ``clk_axi`` edge. The AXI4-Lite
       slave keeps its state, but all its ready and valid outputs are low
       after the last ``clk_axi`` edge before the clock stops, and stay low
       until two ``clk_axi`` edges after release (E+3 and E+5) have passed,
       so a transfer accepted before the reset completes afterwards with its
       original response. A handshake on that last edge completes, unless
       that edge samples ``axi_aresetn`` low. Every AXI4-Lite output,
       ``axi_bresp``, ``axi_rdata`` and ``axi_rresp`` included, is low from
       edge L+2 to edge E+3.
   * - ``axi_aresetn``
     - 2 core cycles
     - Resets the AXI4-Lite slave and the configuration registers.
       Outstanding transfers are abandoned, as AXI allows. See below for
       when it is taken and when the outputs close and open.

``axi_aresetn`` while ``clk_axi`` runs (version 2.2). It changes only in a
core cycle that follows a ``clk_axi`` edge, as every input on ``clk_axi``
does, and it is taken at the next ``clk_axi`` edge, a whole ``clk_axi``
period later. A pulse therefore starts in the first core cycle of a
``clk_axi`` period and lasts at least one ``clk_axi`` period (2 core cycles);
no pulse starts in the second core cycle of a period, and a longer pulse
lasts a whole number of periods. The first ``clk_axi`` edge that samples the
port low resets the AXI4-Lite side and closes its ready and valid outputs,
which are low after that edge while the port stays low, and until two
``clk_axi`` edges that sample it high have passed. A ready or valid output
that was high before that first edge stays high up to it, so a master may
see a handshake complete on it. Such a handshake is abandoned like every
other outstanding transfer: a write is not performed, nothing is read, and
no response is given. This replaces the rule of versions 2.0 and 2.1, which
closed the outputs at the core edge in the middle of the period, from a
core-clock copy of the port; that path leaves too little of the period at
1.0 GHz. The rule follows AXI, where both sides take the reset at the same
edge.

``axi_aresetn`` while ``clk_axi`` is stopped (version 2.2). From the core
edge at which ``rst_n`` is first sampled low (L) until the first ``clk_axi``
edge after its release (E+3), ``axi_aresetn`` may change at any core edge.
A core-clock synchronizer of two flip-flops samples it at every core edge,
and its value acts only while either stage of the block reset is set. A
pulse is taken if it is low at two consecutive core edges at which ``rst_n``
is also sampled low (between L and E-1), or if it is still low at the first
``clk_axi`` edge after release. The reset then acts at that edge, E+3: the
AXI4-Lite side is reset there, its outputs stay low, and they open after
E+5, the second ``clk_axi`` edge after release. A pulse that ends within the
reset while meeting neither condition has no defined effect. Version 2.1
took a pulse of two core cycles anywhere in the block reset; the two edges
are now edges at which ``rst_n`` is low, since the synchronizer's first
sample in a pulse may be lost.

Power-up. With both resets low for at least two core edges at which both
are sampled low, the AXI4-Lite side is reset at E+3 whichever reset is
released first, since the synchronizer keeps the reset that it took until
that edge. If ``axi_aresetn`` is still low at E+3, the outputs open after
the second ``clk_axi`` edge that samples it high. Whatever state the
flip-flops power up in, every AXI4-Lite output is low from edge L+2 at the
latest, and the ready and valid outputs open no earlier than after E+5.

Block reset and the AXI4-Lite outputs. The ready and valid flip-flops close
from the first stage of the block reset, so the ``clk_axi`` edge at L+1 or
L+2, whichever comes, leaves them low. From edge L+2 until edge E+3 a
core-clock flip-flop holds every AXI4-Lite output low, whatever state the
flip-flops powered up in, so no output is high while the clock is stopped.
In normal operation only ``axi_bresp``, ``axi_rdata`` and ``axi_rresp``
change at L+2, to zero.

No port accepts a transfer while the logic behind it is in reset. A reset
shorter than its minimum length has no defined effect.
