Fragment merging unit plan
==========================

The fragment merging unit (``fmu``) sits between the rasterizer and shader
dispatch of one shader cluster, and the GPU carries 48 copies of it. It
takes groups of four 2x2 quads, two quads a cycle, joins the coverage of two
consecutive edge-adjacent primitives that fall on the same quad into one
pixel-rate invocation, and sends the invocations to dispatch in primitive
order. It is one flat hardened block, named ``fmu`` at all levels of the
project, closed at 880 MHz on the ASAP7 seven-layer stack (signals on M2 to
M7, nothing above M7).

This plan is the specification of the block beyond its ports. What you see at
the ports and registers is given in *Fragment merging unit interface*, and
this plan does not repeat it. Where the plan and the requirements disagree,
the requirements hold.

Sizing
------

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Parameter
     - Value
     - Basis
   * - Quad lanes (``LANES``)
     - 2
     - The count whose placed instances come nearest the requirements'
       estimate of about 50,000; see the trial below. The ports keep four
       quads a group and four record positions a beat.
   * - Tiles in flight
     - 2
     - 32x32 pixels each, so 256 quad positions a tile.
   * - Scoreboard
     - 4 ``fakeregfile_128x64``
     - 512 entries of 64 bits, one for each quad position of both tiles.
   * - Pending buffer
     - 8 ``fakeregfile_64x64``
     - 256 slots of 128 bits in four macro pairs.
   * - Macro area
     - 2,996 um²
     - 4 x 8.36 x 33.60 um plus 8 x 8.36 x 28.00 um, from the LEFs.

The lane count was set by trial synthesis and placement. The requirements
accept 2 to 4 lanes once the area is known, and the rule is to take the
count whose placed instances (cells and taps after placement repair) come
nearest 50,000. Three lanes were not tried, because they would be tried
only if two lanes came out below 50,000. You can repeat the synthesis with
``make lane-trial TRIAL_LANES=N``, which keeps every module so that
``scripts/module_counts.tcl`` can count cells by module.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Lanes, RTL
     - Cells synthesized
     - Flip-flops
     - Placed instances
   * - 4, commit 9d7c3a7 (runs r01 to r03)
     - 74,169
     - 13,390
     - 87,642 (82,913 cells, 4,729 taps), run r03
   * - 2, commit 9d7c3a7 with the ports cut to two lanes (estimate)
     - 45,347
     - 10,254
     - not placed
   * - 2, commit fe7f176, ports at full width
     - 49,736
     - 10,928
     - 58,598 (54,477 cells, 4,121 taps), run r04
   * - 2, commit 7553c22, ports at full width
     - 49,605
     - 10,932
     - 58,956 (54,835 cells, 4,121 taps), run r04
   * - 4, commit fe7f176
     - 72,087
     - 13,390
     - not placed

The synthesized counts of commit fe7f176 come from the trial synthesis,
which keeps every module; the others from the flow's flat synthesis, which
gives a few hundred cells fewer.

The counts by module show what sets the size. The slot table (256 slots
with their open bit, age and position, and the owner lookups through
256-way selects), the intake with its 640-bit skid buffer, and the
counters do not depend on the lane count. The merge stage, the readback
crossbar, the write queues, retirement and dispatch shrink with it. The
table is from the trial synthesis of commit fe7f176, in which logic is
optimised across module borders before it is counted, so a module's count
is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Module
     - 2 lanes
     - 4 lanes
   * - Slot table (``u_slot_table``)
     - 12,596
     - 13,044
   * - Merge stage (``u_merge``)
     - 1,550
     - 4,593
   * - Route and crossbars (``u_route``, ``u_readback``)
     - 3,448
     - 5,897
   * - Update and write queues (``u_update``, ``u_pending`` less its macros)
     - 11,205
     - 15,908
   * - Retirement (``u_retire``)
     - 1,866
     - 2,799
   * - Intake (``u_intake``, skid buffer included)
     - 2,930
     - 2,942
   * - Dispatch (``u_dispatch``, skid buffer included)
     - 2,387
     - 5,456
   * - AXI4-Lite side (``u_axi``, ``u_config``, ``u_counters``)
     - 1,952
     - 1,928
   * - Pipeline registers and glue (``u_pipe`` own cells, top level)
     - 11,802
     - 19,520
   * - Total
     - 49,736
     - 72,087

Two lanes still place 58,956 instances, 18% above the estimate, because
the slot table and the full-width ports do not shrink. With two lanes the
block takes 32 samples a cycle, half the rasterizer's 64, so a full group
of four quads enters in two cycles (*Fragment merging unit interface*,
Group intake). The die outline at 52% starting utilization is
171.61 x 132.03 um (22,658 um²), with a core of 167.29 x 127.71 um.

The flip-flop count can be estimated from the organisation below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Flip-flops (estimate)
   * - Intake skid buffer and S0 lane registers
     - 1,960
   * - S1 and S2 registers
     - 1,560
   * - S3 and S4 registers, forwarding history
     - 1,960
   * - Slot table and scoreboard entry-valid bits
     - 3,630
   * - Pending-buffer inputs, write queues and slot flags
     - 4,210
   * - Retirement and dispatch skid buffer
     - 2,050
   * - AXI4-Lite slave, configuration and counters
     - 600
   * - Total
     - about 16,000

At 0.36 um² for a scan flop (``SDFHx1``) the flops alone take about
5,800 um², which leaves little of the 6,500 um² for logic and hold buffers.
Expect the first synthesis to come out larger. The core is then resized from
that figure at 52% utilization, as the floorplan section derives.

Pipeline
--------

A run, the lanes of a group that enter the pipeline in one cycle (at most
two, see *Fragment merging unit interface*, section Group intake), moves
through the stages below, one core cycle each. The cycle numbers are those
of a quad that meets no contention, with its intake handshake in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Stage
     - Cycle
     - Work
   * - intake
     - 0
     - Handshake on ``rast_`` into a two-entry skid buffer. ``rast_ready``
       comes from a flip-flop.
   * - S0
     - 1
     - Lane fields registered. An 8-bit hash of the state key (bit ``j`` is
       the XOR of key bits ``k`` with ``k mod 8 = j``). The full key is
       compared with that of the previous primitive in stream order, which
       gives each lane its ``key_prev_ok`` flag. A valid lane with zero
       coverage becomes empty.
   * - S1
     - 2
     - Bank and index from the quad position, bank-conflict runs (intake is
       held), lane-to-bank crossbar, scoreboard read address registered.
   * - S2
     - 3
     - Scoreboard read, bank-to-lane return crossbar, read data registered.
   * - S3
     - 4
     - Forwarding, merge or split decision, slot allocation and all slot
       closes. This is the one-cycle hazard loop of the requirements.
   * - S4
     - 5
     - Scoreboard write-back (one write a bank) and pending-buffer writes.
   * - R0
     - 6
     - Up to ``LANES`` (two) closed head slots, taken in the cycle before,
       read from the pending buffer.
   * - R1
     - 7
     - Read data registered.
   * - R2
     - 8
     - Records packed into the dispatch skid buffer.
   * - dispatch
     - 9
     - Handshake on ``disp_``.

The latency bound of the requirements (9 cycles) follows directly from this
count, and the latency run checks it.

Cycle budget
~~~~~~~~~~~~

The period is 1,136 ps. After 35 ps of setup uncertainty and a 5% derate on
cells and nets, about 1,050 ps remain for clock-to-output, logic, wires and
setup at SS (estimate), which is about 20 to 25 gate levels. Each stage
boundary is a register, the macro inputs are driven from flip-flops, and the
macro outputs are registered after at most a 4:1 crossbar.

S2 starts with the macro's clock-to-output of 218 ps, which becomes 240 ps
with the 10% derate that the typical-only macro view carries. The rest of the
cycle holds the return crossbar and the wire from the macro rows to the S2
registers.

S3 is the critical stage. It starts from registered read data and holds the
forwarding compare across four banks and three history entries, the 256:1
selection of the owner slot's state, the coverage OR, the depth and key
checks, the allocation count and the closes. If the first synthesis shows S3
more than about 100 ps short, the RTL is restructured before the floorplan is
tuned.

Scoreboard
----------

Each quad position has one 64-bit entry. The bank is ``{qy[0], qx[0]}`` and
the index within the bank is ``{tile, qy[3:1], qx[3:1]}`` (7 bits), so an
aligned 2x2 stamp of quads reads four different banks. A group enters in lane
sets of two lanes, and lanes of one set that meet on a bank are split into runs
in lane order, as *Fragment merging unit interface*, section Group intake,
states.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - coverage
     - Accumulated coverage at this position.
   * - 23:16
     - owner
     - Slot of the pending buffer that owns the position.
   * - 39:24
     - zmin
     - ``zmin[23:8]`` of the owner.
   * - 55:40
     - zmax
     - ``zmax[23:8]`` of the owner.
   * - 63:56
     - hash
     - Hash of the owner's state key.

Entry validity is kept in 512 flip-flops (``entry_valid``) beside the macros.
Reset clears them, a tile end clears the 256 bits of its tile slot in stream
order, and each allocation sets one. S3 reads them directly, because all
older runs have already passed S3. No macro word is therefore used before it
has been written since reset, and the four-state simulation sees no unknown
control.

Forwarding
~~~~~~~~~~

A read and a write of one macro address at one edge return the old word. A
run reads the scoreboard at the edge where it moves from S1 to S2, and at
that edge the three runs ahead of it have written or are writing entries
that the read cannot show. S3 therefore forwards from three sources.

Three history registers (H1, H2 and H3) hold the S4 scoreboard writes of the
three runs ahead, per bank (valid, index and the 64-bit entry). The history
shifts only when S3 hands a run or a bubble on to S4, never on a cycle in
which S3 waits. The macro write of a run is made once, in the first cycle
after the run entered H1. S3 takes the newest match, in the order H1, H2,
H3 and then the registered read data. A run held in S3 for any number of
cycles keeps seeing the writes of the three runs ahead of it. The two runs
of one group are two runs here, so the second sees the first's writes
through H1.

Merge stage
-----------

The merge conditions are the seven rules of *Fragment merging unit
interface*, section Merging. S3 evaluates them per lane, in stream order,
against the forwarded entry. Rule 3 (owner open and allocated at this
position) and rule 4 (consecutive primitive) read the slot table through a
256:1 selection by the forwarded owner slot.

The slot table holds, for each of the 256 slots, an open bit, the 9-bit
position at which it was allocated (tile, ``qy``, ``qx``) and a 2-bit
saturating age. Age 0 means the slot's primitive equals ``s3_prim``, the
primitive of the last valid quad that passed S3, age 1 means one behind and
age 2 means two or more behind. A lane with primitive ``P`` finds its owner
consecutive when ``P - s3_prim`` is 1 and the age is 0, or when it is 0 and
the age is 1. At the end of a run each open slot ages by the distance from
``s3_prim`` to the run's last primitive, a slot allocated in the run gets
the distance from its own primitive, and a slot that reaches age 2 closes.

The slot position check is what keeps a stale entry out of a reused slot.
Slot numbers repeat every 256 allocations, so an entry from an earlier tile
can name a slot that now holds another position, and the stored position
tells the two apart.

Lanes that do not merge take slots ``tail``, ``tail + 1`` and so on in lane
order, and each becomes the owner of its position's entry.

Pending buffer
--------------

Slot ``s`` lives in macro pair ``s mod 4``, word ``s / 4``. Four consecutive
allocations therefore land in four different pairs, and four consecutive head
slots can be read in one cycle.

Each record is split into two 64-bit halves. The mutable half holds the
fields that a merge changes (coverage, ``second`` and ``merged``) and part of
the key. The fixed half holds the rest of the record and a written marker.
The mutable half of slot ``s`` lies in macro ``s[2]`` of its pair and the
fixed half in the other, so a merge writes one macro through the write mask
and an allocation writes both.

The eight macros are eight write ports. A run with ``a`` allocations and
``m`` merges asks for ``2a + m`` macro writes, at most four with two lanes.
The writes are made in S4. Allocations are written directly and never wait.
A merge is written directly when its macro has no allocation write and an
empty queue in that cycle and no earlier lane of the run merges into it.
Otherwise it waits in a queue of depth 8 for that macro, which writes one
entry in each cycle in which the macro has no allocation write. A run adds
at most ``LANES - 1`` entries to one queue, one with two lanes, and two more
runs can still add theirs after S3 sees the level. S3 therefore waits while
any queue holds more than ``8 - 2 (LANES - 1)`` entries, six with two lanes.

A queue cannot be relied on to drain at every lane count. With four lanes
every group of allocations writes all eight macros, and a queued merge would
never get its port. With two lanes consecutive runs of allocations use
alternate pairs, so a queue drains at least every other cycle. Retirement
takes a queued merge along when it reads the slot in either case. The
bank looks up its queue for the slot at R0, ORs the queued coverage and
``second`` bits into the record as it leaves the macro, and marks the queue
entry claimed. A claimed entry leaves the queue in its turn without a write,
also in a cycle with an allocation write, so it can never land on the slot
after the slot is reused. It counts in the queue's level until it leaves.

As an example, a merge into slot 40 (pair 0) in the same run as the
allocation of slot 52 (pair 0) finds both macros of pair 0 taken by slot 52.
The merge queues and is written in a later cycle.

Slot closing
------------

A closed slot never reopens. The rules for a close are listed in *Fragment
merging unit interface*, section Slot closing. Every close is decided in S3,
in stream order with the merges of the same run, and reaches retirement in
the S4 cycle together with that cycle's writes. R0 can read the slot in the
next cycle at the earliest, so a record always includes the merge that closed
it.

The rules that depend on timing are implemented as follows.

* Empty ring. A slot closes at its allocation when ``tail`` equals the ring
  head, no record that R0 has read still waits for its dispatch handshake,
  and no earlier lane of the same run has allocated. A record counts up to
  and including the cycle of its handshake (``u_retire.retire_busy``). Only
  such a quad is covered by the 9-cycle latency bound. Other slots stay open
  and can merge.
* Ring pressure. The free count is 256 minus the slots in the ring. While
  fewer than 16 slots are free, or fewer than the valid lanes of the S3
  run, S3 closes the open slots among the eight (``4 * LANES``) at the ring
  head. A slot closed in cycle t is taken by R0 at t+1 at the earliest, read
  at t+2, and passed by the ring head one cycle after its read. R0 takes up
  to ``LANES`` (two) slots a cycle, so the slots that it takes at t+1 lie
  within ``3 * LANES`` of the head of cycle t, and a window of ``4 * LANES``
  slots lets R0 take two slots in every cycle of the pressure, as fast as
  the lanes allocate. The run waits while fewer slots are free than it has
  valid lanes. Closes still apply in a waiting cycle, but no merge,
  allocation or write does.
* Idle time-out. A 16-bit counter counts consecutive cycles with no valid
  quad in S3. All open slots close in the ``IDLE_TIMEOUT``-th such cycle
  (non-zero), and the count restarts. A cycle with a valid quad restarts the
  count, so a time-out never meets a merge in one cycle.
* Tile end. A ``tile_end`` flag in lane ``i`` closes every open slot of that
  tile slot after lanes 0 to ``i`` of the run, including slots just
  allocated by them, and clears the tile slot's 256 entry-valid bits. Lanes
  after ``i`` see no entry of that tile slot. The tile ends of a lane set
  without a valid quad travel as flags with the next run of the group and
  act in S3 one cycle ahead of it, after the run then in S3, which is the
  same place in stream order.

Retirement and ordering
-----------------------

R0 takes the oldest slot that it has not yet taken, and the next one with it
if that one has closed too, in the S4 cycle of the first slot's close at the
earliest. It takes a beat only while fewer than five beats are taken and not
yet dispatched (a credit count, which a dispatch handshake returns for the
next cycle), so back-pressure on ``disp_ready`` never loses a record. The
macro outputs, R1 and the two-beat dispatch skid buffer hold four beats. In
the first cycle after the take in which fewer than four beats are read and
not yet handed to dispatch (a handshake frees its place from the next
cycle), R0 reads both macros of each pair and takes any queued merge of those slots along, as the
pending buffer section describes. The ring head passes the slots in the
cycle after that read. R1 registers the read data and R2 packs the records,
oldest first, into the dispatch skid buffer, which offers the beat three
cycles after the read when nothing waits ahead of it.

Records leave in the order in which their slots were allocated, which is the
stream order of their first quads. *Fragment merging unit interface*, section
Where requests meet, gives the outcome wherever two requests meet on one
slot, macro, position or register.

Configuration and counters
--------------------------

The AXI4-Lite slave runs on ``clk_axi`` and holds the registers of *Fragment
merging unit interface*, section Registers. One write and one read can be
outstanding. The seven event counters and their snapshots live in the core
domain. Configuration bits cross from ``clk_axi`` to ``clk`` and the
snapshots cross back. Both clocks come from one root, so these paths are
synchronous and fully timed, with no false or multicycle path.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 34 22 30

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk``
     - Port on the south edge.
     - 1.136 ns, 10 ns in shift
     - ``func`` and ``shift``
   * - ``clk_axi``
     - Generated on the ``GCLK`` pin of the clock gate
       ``u_clock_div/u_gate/u_icg`` (``ICGx1_ASAP7_75t_R``).
     - 2.272 ns
     - ``func`` only

The gate's enable is a toggle flip-flop, so ``clk_axi`` passes every second
``clk`` edge (edges 1, 2 and 5 of ``clk``) and shares the root of ``clk``.
The generated clock is defined on the gate's output pin, not on a flip-flop
output. The gate's test enable is ``scan_en``, so in shift all registers
see each ``clk`` edge and the scan chains need no lockup latches.

``axi_phase`` comes from a second toggle flip-flop with the same input and
reset as the enable toggle, so it equals the enable in the same cycle. A copy
taken through one more register would be one core cycle late. The toggle is
held by the core reset, so ``clk_axi`` stops during ``rst_n`` and restarts at
the phase given in *Fragment merging unit interface*, section Clocks.

Clock uncertainty is 35 ps for setup and 8 ps for hold on both clocks in both
modes.

A second speed grade runs the same RTL with ``clk`` at 1.000 ns, ``clk_axi``
at 2.000 ns and scan shift at 10 ns, with the port budgets, uncertainty and
tree limits unchanged. It is the sign-off level ``fmu_fast``
(``signoff/fmu_fast.toml``, with its own design description
``design_fast.json`` for the clock), and ``make GRADE=fast`` builds it from
``constraints/fast`` into a folder of its own. Run r35 is the trial through
global route of version 2.2. Version 3.0 closes the grade with these
settings of its own (``flow/config.mk``, the block under ``GRADE=fast``):

* the outline of its own netlist by the rule of version 2.0, 470 rows of
  3,080 sites (section Core size), with the bump phase at the die's centre;
* the slot table's sixteen clock gates in SLVT (``flow/gate_vt.tcl``): the
  tree clocks a gate about 110 ps before its flip-flops, and the SLVT gate
  of the same footprint needs 30.9 ps of setup where the RVT gate needed
  70.1 ps, which closed S3 (run r39);
* setup repair at high effort (``set_opt_config -effort high``) with a
  10 ps setup margin; run r35's pricing of area against period
  (``-area_per_period 10``) drew 0.3 mW more;
* a clock tree of BUFx4 and BUFx8 only, without BUFx12f, for power (run
  r39: 50.60 to 50.20 mW at TT, insertion delay 295.0 ps at SS).

``FAST_REPAIR=0`` keeps the repair of the 880 MHz grade. ``make GRADE=fast
path-groups`` groups the worst setup paths of a stage by the part of the
design that they cross (run r39 at placement, the tree, global route and the
final layout).

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Mode
     - ``scan_en``
     - Timing
   * - ``func``
     - 0 (case analysis)
     - ``clk`` at 1.136 ns and ``clk_axi`` at 2.272 ns. Port budgets as in
       the table below.
   * - ``shift``
     - 1 (case analysis)
     - ``clk`` at 10 ns (100 MHz). No ``clk_axi``, because the gate passes
       every edge. Scan ports at 40% of the period in and out.

The implementation flow reads functional timing with ``scan_en`` left free,
so that the shift paths also get hold repair. Sign-off times each mode with
its own case analysis.

Resets
------

Both resets are synchronous and active low, and both are held low together at
power-up. The minimum lengths (4 core cycles for ``rst_n``, 2 for
``axi_aresetn``) and the effect of each reset at the ports are specified in
*Fragment merging unit interface*, section Resets.

``rst_n`` is registered twice and then fanned out as the internal core
reset. It clears the control state of the pipeline, the entry-valid bits, the
slot table and ring, the write queues, the retire stages, the counters, the
snapshots and the clock divider. Wide data registers carry no reset, because
their valid bits do. There is no asynchronous reset, since the kit's scan
flops have none.

The AXI4-Lite side is on ``clk_axi``, which has no edges while ``rst_n`` is
low, so it cannot take a synchronous reset from ``rst_n``. ``rst_n`` alone
therefore leaves it as it is. Its state freezes with the stopped clock, and a
transfer accepted before the reset is answered afterwards with its original
response. From version 2.2 every path between an AXI4-Lite port and a
register is timed over a whole ``clk_axi`` period, so that the same RTL can
run at 1.0 GHz, where the core edge in the middle of a period leaves 55 ps on
each side of it.

* ``axi_aresetn`` is the synchronous reset of the AXI4-Lite slave and the
  configuration registers, taken at the ``clk_axi`` edges. A handshake on
  the first edge that samples it low is abandoned with the other
  outstanding transfers.
* While either stage of the block reset is set, a two-flip-flop
  synchronizer on ``clk`` takes the port and sets a pending reset, which the
  AXI4-Lite side takes at the first ``clk_axi`` edge after release (E+3). A
  pulse inside ``rst_n``, and an ``axi_aresetn`` released before ``rst_n``
  at power-up, therefore reset that side. The constraints bound the
  synchronizer's input path to a ``clk_axi`` period, and a property proof
  (``make reset-window-proof``) shows that it acts only inside the block
  reset.
* Every ready and valid output is a ``clk_axi`` flip-flop. Its next value is
  forced low from the first stage of the block reset, so the last
  ``clk_axi`` edge before the clock stops (L+1 or L+2) leaves it low, and it
  stays low until a count of two ``clk_axi`` edges with both resets
  released. The slave's own response state is kept apart from the outputs
  and survives the block reset.
* Every AXI4-Lite output is its ``clk_axi`` flip-flop ANDed with
  ``u_reset.axi_outputs_open``, a core-clock flip-flop that falls at the
  edge after the second stage of the block reset is set (L+2) and rises at
  the first ``clk_axi`` edge after release (E+3). At power-up the block
  reset can stop ``clk_axi`` before any edge has written the flip-flops
  behind the outputs, and this gate closes the outputs from L+2 whatever
  state they powered up in. After L+2 ``clk_axi`` has no edge until E+3, so
  each change of the gate has a whole ``clk_axi`` period before a
  ``clk_axi`` edge samples it, and the constraints time its paths to the
  outputs over one. In normal operation the ready and valid outputs are
  already low at L+2, so only ``axi_bresp``, ``axi_rdata`` and
  ``axi_rresp`` change there, to zero.
* A core-clock hold, set through the block reset and cleared at the first
  ``clk_axi`` edge after it, keeps the flush and snapshot requests, whose
  flip-flops freeze with ``clk_axi``, out of the core until that edge has
  written them.

Port timing budgets
-------------------

Every port is registered at the boundary. Budgets count from the mean clock
arrival at the port registers, and the rasterizer and dispatch neighbours are
balanced to the same arrival. Input and output ``-min`` are 0. Ports are
driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. The inside figure is
what remains of the period after the outside budget and 35 ps of
uncertainty, less the setup time of the capturing register for an input.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Ports
     - Clock
     - Period (ps)
     - Outside (ps)
     - Inside (ps)
   * - ``rast_valid``, ``rast_data`` in, ``rast_ready`` out
     - ``clk``
     - 1,136
     - 510
     - 591
   * - ``disp_ready`` in, ``disp_valid``, ``disp_data`` out
     - ``clk``
     - 1,136
     - 570
     - 531
   * - ``axi_`` to and from ``clk_axi`` registers, ``axi_aresetn``
       included
     - ``clk_axi``
     - 2,272
     - 910
     - 1,327
   * - ``axi_aresetn`` to the first flop of its synchronizer
     - bound to a ``clk_axi`` period
     - 2,272
     - 910
     - 1,362
   * - ``axi_phase`` out
     - ``clk``
     - 1,136
     - 570
     - 531
   * - ``rst_n`` in
     - ``clk``
     - 1,136
     - 510
     - 591
   * - ``scan_`` in ``func``
     - ``clk``
     - 1,136
     - 510 in, 570 out
     - 591 in, 531 out
   * - ``scan_`` in ``shift``
     - ``clk``
     - 10,000
     - 4,000
     - 5,965

No path between an AXI4-Lite port and a core-clock register is timed from
one ``clk`` edge to the next, which would keep only 191 ps inside the block
(55 ps at 1.0 GHz). The paths from ``u_reset.axi_outputs_open`` to the
AXI4-Lite outputs are timed over a whole ``clk_axi`` period from the core
edge that launches them, a multicycle whose reason the constraints give.
The synchronizer's bound is a maximum delay of one ``clk_axi`` period from
the port, which leaves the inside about 1,360 ps less the flop's setup.

With ``-min`` at 0, an input can change at the mean clock arrival. A port
register whose clock arrives later than the mean needs that difference plus
its hold time in data delay, which is why the tree balances the port
registers to the mean arrival.

Hold at the macros
------------------

The macro inputs need about 50 ps of hold at every corner. A macro input is
driven straight from a flip-flop on the same tree, so the plan budgets about
five hold buffers (``HB1xp67``) an input. With 144 inputs on each scoreboard
bank and 142 on each pending-buffer macro, that is 1,712 inputs and about
8,600 buffers of 0.058 um², about 500 um² in all. The buffers sit in the
channel in front of the macro pins (see below) and are counted in the
instance estimate.

Floorplan
---------

Data flows from west to east. Intake pins are on the west edge, dispatch pins
on the east edge, and the AXI4-Lite, clock, reset and scan pins on the south
edge.

Core size
~~~~~~~~~

The core is sized so that standard cells (with scan flops), taps and macros
make 52% of its area at the floorplan, with a width 1.3 times its height.
With the plan's estimates of 6,500 um² of cells and 2,996 um² of macros:

* area = (6,500 + 2,996) / 0.52 = 18,260 um²
* height = sqrt(18,260 / 1.3) = 118.5 um
* width = 1.3 x 118.5 = 154 um

The core is therefore about 154 x 118 um. The floorplan script computes it
from the synthesized netlist, and a fixed outline in rows and sites, where
set, stands in its place. The outline is the smallest of the aspect of the
released versions (1.300) at which the floorplan check reads no more than
52.0% with the spare cells, and the check fails outside 51.8% to 52.0%. For
version 2.0 that was 469 rows of 3,072 sites (51.87% with the spares). The
netlist of version 2.2 reads 52.10% there, so version 2.2 takes the next
outline of that aspect: 470 rows of 3,079 sites, a core of 166.266 x
126.9 um and a die of 170.586 x 131.22 um (22,384 um²), where the check
reads 51.72% at the floorplan and 51.87% with the 31.13 um² of spare cells
that the flow adds after global placement. The die adds the core margin of
2.16 um on each side.

The 1.0 GHz grade sizes its own outline by the same rule from its own
netlist. With its repair settings that netlist reads 52.01% with the spare
cells on the outline of the 880 MHz grade and 51.66% on the next of
version 2.0's steps (471 rows of 3,085 sites), below the check's window.
One site more than the 880 MHz grade's outline, 470 rows of 3,080 sites
(aspect 1.3004), is the smallest outline of aspect 1.300 that reads 52.0%
or less: a core of 166.32 x 126.9 um and a die of 170.64 x 131.22 um
(22,391 um², at most 22,700 um² by its limits), where the check reads
51.85% at the floorplan and 52.00% with the spare cells (run r39). Its bump
phase is again at the die's centre: a VDD pad centre at (10.32, 3.11) um.

Macros and zones
~~~~~~~~~~~~~~~~

All macro pins lie on the macro's left edge on M4, and the macros block M1 to
M4 only, so M5 to M7 pass over them. The macros stand flush with the north
and south core edges in orientations R0 and MY only. Two neighbouring macros
are mirrored (MY on the west, R0 on the east) so that their pin edges face
one common channel.

The macro columns follow the bump field (see Power grid). The chip's VDD and
VSS pad columns alternate every 25 um, and a gap of 9 um lies between two
pads of neighbouring columns. Each of the six macro columns stands in one
such gap, so that a pad column of each net lies beside every macro, and the
columns are therefore 25 um apart. The channels are 25 - 8.36 = 16.64 um
wide, the pin channels as well as the back-to-back ones.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Zone
     - Width (um)
     - Contents
   * - Intake
     - about 17
     - Skid buffer, S0 registers, hash, bank crossbar. West edge, spreading
       into the central band.
   * - Scoreboard
     - 8.36 + 16.64 + 8.36 = 33.4
     - One mirrored bank pair on the north edge and one on the south edge,
       west of the core's centre.
   * - Merge
     - 16.64, and the central band
     - S3 and S4 logic, between the scoreboard and pending-buffer zones and
       in the band between the macro rows. The configuration logic and the
       south pins sit at the foot of that column.
   * - Pending buffer
     - 2 x 33.4 + 16.64 = 83.4
     - Two mirrored macro pairs on the north edge and two on the south edge,
       a channel apart, east of the centre.
   * - Retire
     - about 17
     - Ring head logic, R1 and R2 registers, dispatch skid buffer. East edge.

The macro columns span 133.4 um of the 165.9 um core, from x = 18.4 um, and
leave about 16 um on each side for the intake and retire columns, whose
logic also spreads into the central band. The band between the macro rows
is 126.63 - 2 x 33.60 = 59.4 um high under the scoreboard and
126.63 - 2 x 28.00 = 70.6 um under the pending buffer.

Channels
~~~~~~~~

A 16.64 um channel faces the pins of two macros, about 210 signal pins each.
Their escapes turn from M4 onto the vertical layers M3 and M5 to reach the
central band. In 16.64 um there are 462 M3 tracks (0.036 um pitch) and 346
M5 tracks (0.048 um pitch), so the 420 escapes use about 52% of them. The
hold buffers of one channel take about 84 um² (two scoreboard banks) or
83 um² (two pending-buffer macros), which is 15% of a 16.64 x 33.6 um
channel and 18% of a 16.64 x 28 um one. The rest holds the macros' input
and output registers. The channels are also the bands of M7 straps under
the pad columns (see Power grid).

Buses
~~~~~

The 640-bit lane data runs from intake to S3 through the central band of the
scoreboard zone, and the 508-bit S4 records and 512-bit read data run through
the band of the pending zone, both on M4 and M6. In the 60.5 um band there
are 1,260 M4 tracks and, after the straps, about 815 M6 tracks, so the lane
data needs about 31% of them. The 71.7 um band has about 2,450 such tracks.
The global route of run r10 (trial D) left no gcell edge over capacity.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 46

   * - Pins
     - Edge
     - Layers
     - Spacing
   * - ``rast_`` (642)
     - west
     - M4, M6
     - Spread over the edge, alternating layers, about 0.39 um apart on one
       layer. M6 pins fall between the straps.
   * - ``disp_`` (514)
     - east
     - M4, M6
     - Spread over the edge in the same way, about 0.49 um apart on one
       layer.
   * - ``axi_``, ``axi_phase``, ``clk``, ``rst_n``, ``scan_`` (127)
     - south
     - M5
     - Between the scoreboard and pending-buffer macros (a 16.64 um channel),
       two tracks apart, about 12 um in all.

The west and east edges of version 2.0 are 126.63 um of core, 1.1 um
shorter than before. At 0.048 um the M4 tracks number 2,638, and the M6
tracks (0.064 um) 1,978, of which the straps leave about 1,550, so the 321
intake pins a layer take 12% of the M4 tracks and 21% of the free M6
tracks, and the 257 dispatch pins a layer less. The south pins keep their
channel, whose width does not change with the outline.

Power grid
----------

The grid uses M1 followpins, horizontal straps on M6 and vertical straps on
M7, and nothing above M7. The specification holds each strap layer to 25% of
its tracks, as ``make straps`` measures on the final layout; that limit is
not relaxed. Trials C and E of run r10 drew the grid at up to 35% of the
tracks, beyond the limit, to learn how much the share limits the drop; they
stand in the run record as trials only, and the grid below keeps to 25%
(see IR drop). A strap blocks its width plus
one spacing and half a track on each side: 0.72 um for a 0.544 um M7 strap,
0.46 um for a 0.288 um one, and 0.26 um for a 0.16 um M6 strap.

Current budget
~~~~~~~~~~~~~~

The figures below are per rail at 0.7 V. The macro power is the
specification's estimate. The logic power is that of run r09 (50.7 mW in
all, 22.7 mW of it in the logic over the 18,370 um² of the core that the
macros leave).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Region
     - Power
     - Current
     - Current density
   * - Scoreboard bank, 8.36 x 33.6 um
     - 3.0 mW
     - 4.3 mA
     - 15.3 uA/um²
   * - Pending-buffer macro, 8.36 x 28 um
     - 2.0 mW
     - 2.9 mA
     - 12.2 uA/um²
   * - All rows, on average
     - 22.7 mW
     - 32 mA
     - 1.76 uA/um²
   * - Rows of the scoreboard and merge logic (x = 20 to 50 um)
     -
     -
     - about 6 uA/um², from the drop gradients of run r10

Bump plan and phase
~~~~~~~~~~~~~~~~~~~

The chip's bump field has VDD and VSS bumps each on a 50 um square grid, the
two grids offset by half a pitch in x and y, with 16 um pads. Each M7 strap
of a pad's net under the pad is one feed point, in the middle of the part
that the pad covers. The block's phase on that field is fixed in the flow's
settings (``BUMP_VDD_ORIGIN``) before the macros and the grid are placed:
VDD pad centres at x = 10.293 + 50k um and y = 3.11 + 50k um, and VSS pad
centres 25 um further in x and y (version 2.2; 10.104 and 2.975 um on the
outline of version 2.0). In x a pad column stands at the die's centre
(85.293 um), and the seven pad columns, 25 um apart, lie 10.3 um from each
die edge. VDD has the columns at 10.3, 60.3, 110.3 and 160.3 um and VSS
those at 35.3, 85.3 and 135.3 um. In y the die's centre lies midway between
two pad rows, at 3.1, 28.1, 53.1, 78.1, 103.1 and 128.1 um, VDD first. That gives 12 VDD pads and 9 VSS pads over the die, and every copy of
the block must be placed at this phase plus a multiple of 50 um. Note that
with VDD at both outer columns, the west and east edges lie 25 to 33 um from
a VSS column.

Arrangement
~~~~~~~~~~~

The drop map of run r09 named three causes, and the grid meets each of
them as follows.

* Pads that reached one strap of their net. Each pad column gets a band of
  six 0.544 um M7 straps of its net, 2.48 um apart and all under the pad,
  so that each pad feeds six points. One strap of the other net stands in
  the middle of the band, so that the other net's rails there reach a stack.
  The bands take 16 um of every 25 um, 31% of their tracks.
* Macros away from a pad column of a net. The macro columns stand in the
  gaps between the pad columns (see Floorplan), so that each macro has a
  band of each net beside it. The macro's M6 straps (0.288 um, one over an
  M4 supply stripe of each net every 6.144 um, five or six of each net a
  bank and four or five a pending-buffer macro) are joined to the stripes
  by via arrays along their length and lengthened up to 8.7 um into the
  bands on both sides, with a via at every M7 strap of their net that they
  cross. On the side of its own band a strap reaches three straps of its
  net, and on the other side the band's middle strap. A 0.288 um pair of
  M7 straps over each macro holds its straps to the grid and gives its M4
  stripes stacks of their own.
* The channel between the north-east pending-buffer macros. Every channel
  now lies under a pad column and is a band.

The rows' M6 straps (0.16 um over rails of their own net, 3.78 um apart)
run between the macro rows only; within the macro rows the macro straps
take their tracks. M6 takes about 26% of the tracks within the macro rows
and 14% between them, 21.0% of the layer; M7 takes 23.8%, all full height
(run r11). The global route's resource table follows the straps: from run
r09 to trial D of run r10 the original M7 resources fell from 482,980 to
476,455 and the M6 resources rose from 477,590 to 484,518, in step with
the shares (M7 22.7% to 23.8%, M6 23.6% to 21.0%).

Rail stacks stand under every M7 strap at every rail of its net, with two
cuts across (``PDN_RAIL_STACK_CUTS``), so that they do not wall off M3 and
M5 (run r06). A lengthened macro strap takes off the rail stacks in its way
as long as their rail keeps another stack, and takes over the top cut of
those of its own net that it covers. Stacks within 1 um of a macro's pin
edge are removed, because their M5 and M6 pads crowd the pin access.

Budget
~~~~~~

The estimates below share out each rail's drop along the paths to the worst
macro and the worst rows, with the sign-off sheet resistances of 0.401
ohm/sq on M7, 0.380 on M6 and 1.268 on M1. The last line gives the drop
that sign-off found on that path in run r10 (trial D, the release grid).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part of the path
     - Macro (mV)
     - Rows between the bands (mV)
     - Other net's rows in a macro-row channel (mV)
   * - Feed points and band straps to the far end of the load
     - 6.0
     - 4.0
     - 4.0
   * - M6 from the band across the gap or the rows
     - 2.0
     - 4.5
     - 7.5
   * - Across the macro on its M6 straps and M4 stripes
     - 2.5
     -
     -
   * - Rail stacks and via arrays
     - 1.0
     - 1.0
     - 1.0
   * - Along an M1 rail between stacks
     -
     - 2.0
     - 2.0
   * - Estimated total
     - 11.5
     - 11.5
     - 14.5
   * - Sign-off, run r10 trial D
     - 8.2 to 10.0
     - 10 to 20
     - 20 to 33

The band figure takes the two banks beside a band (8.6 mA) on six straps,
fed from the pad row at one end of the macro column, 26 um from its far
end, and a third of the current taken by the next pad row. The M6 figures
take five macro straps of a net a bank, 1.32 ohm/um each, and the rows'
straps as a sheet of 9 ohm/sq across 17 um at twice the average density.
The macros meet their share. The rows miss it by up to a factor of two,
because the logic between the scoreboard and pending-buffer zones draws
about 3.5 times the average density, and because only the band's middle
strap and the macro straps that reach it carry the other net's current out
of a macro-row channel. Of the 248 strap ends, 101 are left out, where a
rail stack that is the last of its rail stands in the way or no strap of
the net lies within reach.

IR drop
~~~~~~~

Static IR drop is at most 2.5% per rail, 17.5 mV at 0.7 V, with the estimated
macro power of 3.0 mW for each scoreboard bank and 2.0 mW for each
pending-buffer macro (28 mW for all twelve). The macros' Liberty charges
1.345 pJ for each clock edge, a generator placeholder of about 4.7 mW a
macro. Power and IR analysis therefore read run-time copies of the macro
views with only their internal power removed, and the figures that rest on
them are estimates. The power of the logic comes from the sustained
workload's activity. The 17.5 mV holds for the block as it stands, fed at
the bumps. If the block is later placed under a chip-level grid, the drops
of the levels add, and the limit is split between them.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Run
     - Grid
     - Drop, VDD / VSS
   * - r02
     - M6 straps every 5.94 um (11.2% of the tracks), M7 straps at 24.3%
       of the tracks, bumps at a fixed phase
     - 24.7% / 23.4%
   * - r03
     - M6 straps every 3.78 um (17.6%), M7 pairs every 5.76 um (24.3%),
       macro views without the placeholder internal power
     - 8.99% / 8.49%
   * - r06 to r09
     - dense M7 pairs over the macro columns, M6 macro straps reaching the
       next M7 strap, bump phase chosen from the layout, two-cut rail stacks
     - 5.61% / 6.07% (layout of r08, release run r09)
   * - r10 A
     - phase fixed first, macros in the gaps between pad columns, M7 bands
       under the pad columns with the other net's strap inside
     - 5.47% / 4.13%
   * - r10 B, C
     - the other net's straps at the band edges, at 25% and at 35% (C,
       beyond the limit, a trial only)
     - 11.83% / 6.39%; 9.36% / 5.04%
   * - r10 D to F
     - the other net's strap in the middle, reached by the macro straps;
       D at 25% (the release grid), E at 35% (beyond the limit, a trial
       only), F with wider rows' straps
     - D 4.70% / 4.51%; E 4.55% / 3.97%; F 7.00% / 4.19%

The drop is still above the limit after three attempts under the revised current
budget. ``make ir-map`` (scripts/ir_map.py) prints the largest drop in each
10 um square from the sign-off's voltage files, and ``make feed-currents``
(scripts/feed_currents.py) the current of each pad and feed point. Read on
run r10 trial D, they show what limits the grid:

* The macros drop 8.2 to 10.0 mV, within the budget.
* The other net's rows in the channels of the macro rows drop 20 to 33 mV.
  Their current leaves a channel through the band's middle strap, and
  sideways only through the macro straps that reach it.
* VSS at the west edge drops 21 to 32 mV. The intake rows west of 20 um lie
  18 to 34 um from the VSS column at 35.8 um, and the grid carries their
  current sideways on M6 only.
* The pads carry 2.7 to 10.7 mA on VDD and 4.3 to 12.9 mA on VSS, and a feed
  point up to 3.0 and 3.4 mA.

The remaining drop lies in the horizontal path on M6 between a row and the
nearest pad column of its net, up to 25 um in this bump field. More M7 does
not shorten it (trial E), and wider rows' straps within 25% cost the macro
straps that serve the channels (trial F). A grid that meets 2.5% would need
much more horizontal metal over the rows than either strap budget leaves, a
finer bump pitch, or a thick layer above M7, which this stack does not have.

Version 1.2 keeps this grid, the outline and the macros' places, and
lowers the current where the drop misses (runs r13 and r14). The logic
power fell from 20.4 to about 14.5 mW (Power), and global placement holds
the fourteen channels of the macro rows, between two macro columns or
between an outer column and the core's edge, to 30% cell density
(``PLACE_SPARSE_DENSITY``, flow/place_sparse.tcl, found from the macros'
places and lifted once global placement is done). The channels held 28 to
49% of cells in run r11 against 53% in the middle rows. Largest drop in a
10 um square, mV:

.. list-table::
   :header-rows: 1
   :widths: 52 12 18 18

   * - Class of miss
     - r11
     - r13 t31, new netlist, no cap
     - r13 t32, with the cap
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

The lower power alone moved the VDD classes by 2 to 3 mV, while the new
placement put more cells at the west edge, so VSS got worse; the cap took
the VSS classes down by 11 to 13 mV against the same netlist. What still
limits the drop is the sideways path on M6 described above: the VDD miss
now sits at the north edge of the channel on the VSS column at 35.8 um, and
the VSS miss at the west edge, 18 to 34 um from the nearest VSS column.
Run r14 gives the figures of the release layout.

Drop budget of version 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Version 2.0 lays the block out again at 52%, and its logic between the
macro rows is about 5% denser than in version 1.4. Each class of drop is
budgeted by its worst point at 15 mV per rail, which leaves 2.5 mV of the
17.5 mV limit to later ECOs. A class's worst point splits along its path
(``scripts/drop_path.py``) into the drop at the nearest feed point, the run
along that feed point's M7 strap, and the sideways run over M6 and the
rails. In version 1.4 (run r23) the sideways run is most of every class
that misses.

.. list-table::
   :header-rows: 1
   :widths: 22 9 30 13 13 13

   * - Class, worst point
     - r23 (mV)
     - Change named, with its estimate
     - Trial at the global route (mV)
     - Routed, r29 (mV)
     - Budget reached
   * - VDD rails in the pin channels, under a VSS pad column
     - 26.5
     - Macros under the pad columns, so that every channel lies 12.5 um
       from a column of each net: sideways run halved, about 12 mV (trial
       T1). Within the grid of 1.4: channels at 15% density instead of
       30%, about 17 mV (T3)
     - T1 cut the macros' feed of the other net (99 mV at a macro); T7,
       T1 with those rails bridged on M3, 30.7; T3 32.9; T2 29.3
     - 27.2
     - no
   * - VSS rows west of the first macro column, beyond the outer VDD
       column
     - 23.7
     - A phase at which the outer pads of both nets cover the west and
       east edges in part, which needs the macros under the pad columns
       (T1). Within the grid of 1.4: those rows at 30% density, about
       20 mV (T6)
     - T6 27.3 (VDD rose to 31.5); T2 31.0
     - 29.9
     - no
   * - Scoreboard and merge logic between the bands
     - 18
     - None within the limits. The strap shares are at 21.8% and 24.0%,
       and moving cells towards a pad column of one net moves them away
       from the other's, which leaves the larger drop as it is. About
       19 mV with the denser rows
     - T2 19.6 VDD, 20.3 VSS
     - 19.2 VDD, 20.3 VSS
     - no
   * - Macros
     - 8.2 to 10 (r10)
     - None named. Their supply points at the pin edge face the pin
       channel, under the VSS column, so their VDD shares the first class
     - not judged (the stage estimate lumps a macro's power at its pins)
     - 23.6 VDD at bank 2's pin edge, 9.2 VSS
     - VSS only

No change within the limits brings these classes to their budgets, so
the floorplan takes the grid of version 1.4 at the new outline, with the
channels held to 30%, which gave the lowest routed drop of the trials that
kept the macros fed. With the macros under the pad columns and their feed
repaired (T7), the worst rail read 30.7 mV against T2's 31.0 mV, because
the west edge then lies 20 um from a VDD column and the macros draw their
other net sideways. Run r28 records the trials and their causes, among them
the move of the macros' clock buffers to the far net's pad row (T5), which
made the drop worse, because the sideways run and not the run along the
strap carries most of it. The routed drop of run r29 is 3.89% on VDD and
4.28% on VSS, above that of version 1.4 at 50.6% (3.78% and 3.38%), and it
stands in ``signoff/pending``.

Clock tree
----------

One tree is built from the ``clk`` pin on the south edge. Its sinks are the
flip-flops, the clock-gate cells (the divider's gate, the 71 gates that
the RTL puts on groups of flags and counter bits, and the gates that
synthesis infers) and the 24 macro clock pins (``rclk`` and ``wclk`` of each
macro). The ``clk_axi`` domain is the branch below ``u_clock_div/u_gate/u_icg``.

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - Domain
     - Insertion delay
     - Skew
     - Corners
   * - ``clk``
     - at most 350 ps
     - at most 80 ps
     - every corner
   * - ``clk_axi``
     - at most 420 ps
     - at most 80 ps
     - every corner

The farthest sinks lie in the north-west and north-east corners, about 190
to 200 um of wire from the pin. The tree uses LVT or SLVT buffers, and its
trunk uses the upper signal layers with a non-default rule. Port registers are balanced to
the mean arrival of their domain, as the port budgets assume.

Threshold voltages
------------------

SLVT cells make at most 32% of the instances. LVT is unrestricted. The
project's check (``make vt_mix``) judges the share of the logic cells, which
leave out taps, macros, fill and decap and so give the largest share of the
three that it states (logic cells, placed instances without fill and decap,
and all instances). Synthesis
lists LVT first, so the flip-flops and clock buffers are LVT, and SLVT is
kept for the paths that need it. The Vt mix is measured by the project's own
script and recorded in the runs table.

Power
-----

Sign-off's ``power`` check reads the routed netlist at TT with the activity
of the bench's sustained workload (one quad a lane a cycle), and adds the
specification's macro estimates (3.0 mW a scoreboard bank and 2.0 mW a
pending macro, 28 mW in all). The logic power is ``power_mw`` less
``macro_power_mw``; the latter holds the estimates and what the workload
draws at the macros' pins (1.8 mW).

Breakdown of version 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The figures are those of run r11 (the routed layout of version 1.1, commit
edbcc72). ``make power-breakdown`` (scripts/power_breakdown.py) sums
sign-off's power/instances.tsv by module instance, by cell class and by
register group, tracing each flip-flop's clock back through the tree to a
clock gate or to the ``clk`` pin.

.. list-table:: Sign-off's figures, run r11 (mW)
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Note
   * - ``power_mw``
     - 50.21
     -
   * - ``macro_power_mw``
     - 29.79
     - 28.0 of estimates, 1.8 at the macros' pins (1.55 of it leakage)
   * - logic (``power_mw`` less ``macro_power_mw``)
     - 20.42
     -
   * - ``clock_power_mw``
     - 5.27
     - tree buffers and clock nets
   * - ``sequential_power_mw``
     - 9.81
     - flip-flops and clock gates
   * - ``combinational_power_mw``
     - 5.34
     -
   * - ``internal_power_mw``, ``switching_power_mw``, ``leakage_power_mw``
     - 12.60, 8.01, 1.61
     - leakage: 1.55 of the macros, 0.06 of the cells

.. list-table:: By cell class, run r11 (mW)
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - flip-flops, free clock
     - 5,286
     - 5.57
     - 0.16
     - 0.00
     - 5.73
   * - logic (of it 3,601 repair buffers 1.67, 2,742 hold buffers 0.43)
     - 45,345
     - 1.42
     - 3.88
     - 0.04
     - 5.34
   * - clock-tree buffers (320 leaves 3.09, 433 above them 1.86)
     - 753
     - 1.67
     - 3.26
     - 0.02
     - 4.95
   * - flip-flops behind a clock gate
     - 5,646
     - 3.67
     - 0.40
     - 0.00
     - 4.08
   * - macros (pins only)
     - 12
     - 0.00
     - 0.25
     - 1.55
     - 1.80
   * - clock gates
     - 395
     - 0.26
     - 0.06
     - 0.00
     - 0.32
   * - fill, decap and taps
     - 76,031
     - 0
     - 0
     - 0
     - 0

By module instance the pipeline (``u_pipe``) draws 8.57 mW, the pending
buffer 1.57, dispatch 0.54, the counters 0.48 and retirement 0.39; the top
level, where the tree, the repair buffers and the synthesized glue sit under
flat names, 10.61. A flip-flop draws about 1.0 uW on a free clock, nearly
all of it in the clock pin, whether its value moves or not; behind a gate
that is shut it draws almost nothing.

.. list-table:: Register groups on a free clock, run r11
   :header-rows: 1
   :widths: 44 12 14 30

   * - Group
     - Bits
     - mW
     - Cycles in which a bit changes
   * - ``u_slot_table.slot_position`` (9 bits a slot, one enable each)
     - 2,304
     - 2.32
     - 0.2%
   * - ``u_merge.entry_valid`` (set and cleared bit by bit)
     - 512
     - 0.52
     - 0.6%
   * - ``u_slot_table`` ``open``, ``pq_close``, ``behind``
     - 768
     - 0.81
     - 0.2 to 1.3%
   * - ``u_retire.closed``
     - 256
     - 0.25
     - 1.3%
   * - ``u_counters`` ``counts``, ``snapshots``
     - 448
     - 0.48
     - 1.3%, 0%
   * - ``u_update`` ``pq_record``, ``pq_coverage``, ``pq_slot``
     - 446
     - 0.55
     - 4 to 24%
   * - ``u_update.history_entry`` (and 608 bits gated on the stall)
     - 160
     - 0.30
     - 39%

Synthesis gated sets of 16 bits and more that share an enable (394 gates).
The slot positions (9 bits a slot), the one-bit flags that are set and
cleared bit by bit and the counters were left on the free clock. Of the
gated flip-flops, the pipeline's stage registers load every cycle under the
sustained workload, so their gates stay open (enable high in 100% of the
cycles); only the write history loads less often than the clock, since at
most two of the four banks take a write in a cycle.

Density
~~~~~~~

``make power-map`` (scripts/power_map.py) prints the power of the cells in
each 10 um square on the grid of ``make ir-map``. On run r11 the average is
90 uW a square over the die; the logic between the scoreboard and the
merge stage, x 30 to 50 um and y 40 to 80 um, draws 236 to 341 uW a square
(3 to 3.8 times the average), of which the clock tree up to 148 uW. This
band lies 20 to 25 um from the VDD pad columns at 10.8 and 60.8 um, and the
VDD drop map reads 13 to 27 mV there. The misses of the drop map are not
where the density is highest: the channels of the macro rows draw 30 to 180
uW a square, and the west edge 50 to 140, but their current reaches the pad
columns of one net only sideways over M6 (Power grid).

Budget
~~~~~~

The goal is a logic power of at most 17.8 mW, 20% below the 22.2 mW that
the review counted for run r11 (the instances' sum, with the macros' pins);
by the goal's own figure, ``power_mw`` less ``macro_power_mw``, run r11 read
20.42 mW, so the goal asks 2.6 mW of it. The budget, largest share first:

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Measure
     - Budget
     - Reason
   * - Clock gates for the slot positions, by synthesis (sets of 8 bits
       and up, at most 16 behind a gate)
     - 2.0 mW
     - 2,304 bits on a free clock that change in 0.2% of the cycles; 256
       gates cost about 0.25 mW
   * - Clock gates for the one-bit flags in groups of 16 (slot table open,
       close and behind flags, entry validity, closed flags) and for the
       counters' upper 24 bits on the carry
     - 1.5 mW
     - 1,792 bits on a free clock that change in 2% of the cycles or less;
       a group's load is the OR of its bits' causes
   * - Write history loaded by bank write
     - 0.5 mW
     - 768 bits behind gates that the stall alone shuts; at most two of the
       four banks are written a cycle, and a history entry is read only
       where its write was valid
   * - Clock tree behind the new gates
     - 0.5 mW
     - the leaf buffers below a shut gate do not toggle (3.1 mW in 320
       leaves for about 11,000 sinks)
   * - Sizing and threshold voltage on paths with slack
     - none
     - leakage of the cells is 0.06 mW at TT; sizing is left to the repairs

Measures
~~~~~~~~

Each measure was judged before a full route by ``make stage-power``
(scripts/stage_power.sh): the clock-tree stage's netlist runs the bench's
workload test with a dump of every net, and the router's power report reads
that dump at TT with wires estimated from the placement. On the clock-tree
stage of run r11 it read 20.62 mW of logic, 0.2 mW above sign-off's 20.42 on
the routed layout. Run r13 records the trials.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Trial (run r13)
     - Logic at the clock tree
     - Result
   * - r11, version 1.1
     - 20.62 mW
     -
   * - synthesis gates sets of 8 bits and up, at most 16 a gate
     - 18.11 mW
     - the slot positions take 256 gates
   * - and the RTL loads its flags by group of 16 and the history by bank
       write
     - 16.71 mW
     - synthesis gates the behind flags and the history by bank; it leaves
       the other groups on the free clock, since it gates no group whose
       registers have a synchronous reset under the project's register
       policy
   * - and the RTL puts the groups with a reset behind the clock-gate
       wrapper (71 gates, scan enable on the wrapper's test input)
     - 14.51 mW
     - the release measure set
   * - a weight on power in synthesis, with the workload's activity
     - no gain
     - 1,237 to 1,270 gates of at most 8 bits; nothing more was gated

Each new gate's enable is the OR of the causes by which a bit of its group
can change, taken from the RTL (a tile end, an allocation into the group, a
close, a take, a carry); in any cycle where the enable is low, every bit of
the group would load the value that it holds, so the gate changes no value.
The reset opens each gate. The bench's twelve runs pass on the new RTL in the
simulator and in the bench's own Verilator build.

Result
~~~~~~

Run r14, the release candidate of version 1.2: logic power 14.56 mW
(``power_mw`` 44.38 less ``macro_power_mw`` 29.82), 28.7% below run r11 and
within the goal of 17.8 mW; clock 4.56, sequential 5.02, combinational 4.98
mW. The clock-tree stage read 14.70 mW by ``make stage-power``. Of the
10,932 flip-flops, 9,926 sit behind a gate (3.79 mW) and 1,006 on the free
clock (1.23 mW); the tree's 1,005 buffers draw 4.09 mW and the 758 gates
0.47 mW. The pipeline fell from 8.57 to 4.31 mW. Setup rose to +23.7 ps;
hold fell to +4.2 ps, under the goal of +7.4 ps, on two ``u_reset`` paths
from ``axi_aresetn`` in scan shift (run r13, The axi_aresetn window).

Flush and dispatch-held status
------------------------------

The software flush (*Fragment merging unit interface*, section Flush) and
``STATUS`` bit 27 (section Dispatch held) are part of the RTL. The flush
request is taken from ``CTRL`` bit 1 on ``clk_axi``, waits in one core-clock
flip-flop until the merge stage passes, and closes every open slot as an
idle close does, including the slots that the run in that stage allocates.
``STATUS`` bit 26 reads the pipeline empty. Bit 27 is the dispatch-stall
register ``u_counters.dispatch_stall`` ORed with the net at its data input
(``disp_valid`` and not ``disp_ready`` in the current core cycle), so it
adds no flip-flop. Versions 1.3 and 1.4 delivered these as an ECO and a
metal-only change of the layout of version 1.2. Those procedures stay in
the commits of releases 1.3 and 1.4, where ``make signoff`` rebuilds them.

Spare cells
-----------

A stage of the flow (``flow/spares.tcl``, sourced after global placement
and ahead of the scan stitch) places one spare-cell cluster at the centre of
every 25 um square of logic rows, skipping squares that would touch a macro
or its halo. A cluster holds a two-input NAND and NOR, two inverters, an
AO21, an AO22 that serves as a multiplexer (the library has none) and an
``SDFHx1`` scan flip-flop, all of the ``R`` flavour, with every input tied
low through the cluster's own ``TIELOx1``. Outputs are open. The gates and
tie nets are kept from repair, and the flip-flop is left free, since its
clock is tied low and the tree builder does not take it as a sink. The
stitcher skips the spare flip-flops by name, and the chain check and scan
shift exempt them by name. On this outline the stage places 35 clusters,
280 cells and 31.13 um² in all, which the floorplan check adds to the
starting utilization. ``make spare-cells`` writes their final places, and
sign-off's ``rebuilt`` check holds ``doc/spare_cells.tsv`` to that list.

Verification plan
-----------------

The specification and a reference model come before the RTL. The reference
model is untimed SystemVerilog. Fed the accepted quads in stream order and
the register settings, it gives the records. The self-checking testbench is
written from the specification by an engineer other than the RTL's author,
and compares every dispatched record with the model. Closes that follow from
the data are checked exactly. Closes that depend on timing (empty ring, ring
pressure, idle time-out) are accepted only where the ports show that such a
close was possible. Assertions in all runs check ``axi_phase`` against the
rule of *Fragment merging unit interface*, section Clocks, and the ready and
valid outputs during and after resets.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - ``workload``
     - Triangle strips in aligned 2x2 stamps, dispatch always ready, a
       realistic mix of merges and allocations. Prints
       ``FIGURE quads_per_lane_cycle``, the valid quads accepted over ``LANES``
       times the cycles of an interval in which every lane of every group is
       valid, and the share of valid lanes over the run. Gives the activity
       for power.
   * - ``latency``
     - Quads with partial and full coverage arriving at an empty ring. Prints
       ``FIGURE latency_cycles``, the worst intake-to-dispatch count.
   * - ``random``
     - Random groups, merges and splits, back-pressure and register
       settings.
   * - ``bank``
     - Lanes meeting on one bank, serialization order and ``rast_ready``.
   * - ``wrap``
     - Ring wrap and tile slot reuse with stale entries placed to match.
   * - ``overdraw``
     - An open head slot, then a primitive that covers the tile with full
       quads, with the time-out off. Includes 253 used slots and a group that
       needs four.
   * - ``tile``
     - Tile slot reuse after ``tile_end``, also on an empty lane.
   * - ``collide``
     - Merges and allocations on one macro pair in one group, and a group
       held in S3 while the groups ahead write its position.
   * - ``reset``
     - Each reset alone, both together and overlapping, in mid-traffic, at
       minimum length, from a random start, in each cycle of a ``clk_axi``
       period and during a transfer, with an access in the first cycle after
       each reset ends.
   * - ``axi``
     - Every register, reset values, ``wstrb``, ``SLVERR``, read and write of
       one register on one edge, snapshots while counting.
   * - ``timeout``
     - Idle time-out closes, and a quad reaching S3 when the count would
       expire.

Version 2.1 adds directed cases that follow nine of these runs (the test
plan lists them). Each mutant that survives a draw of the sign-off command
(the default draw and ``--seed 1`` to ``--seed 7``) is decided in one of
three ways: a case written from the interface specification that fails on
it, a property proof with the open formal tools that it changes no output
(``make validity-proofs``, ``make slot-table-proof`` and
``make route-proofs``, outside CI), or a written argument with what was run
where neither was made. An undecided proof does not count.

The slot ownership between merging and retirement and the S3 forwarding are
model-checked in Murphi. ``make model`` runs the
slot protocol model (allocation, merge writes, queued writes, closes, reads,
dispatch and reuse) and the pipeline model (S3, S4 and R0 cycle by cycle with
the scoreboard, the history and the slot table). Each counterexample becomes
a bench case.

Sign-off is the installed command with the configuration in ``signoff/``. CI
runs its lock, design and bench checks on every landing, mutants from the
first landing whose bench passes and coverage from RTL freeze. CI also runs
the flow through global placement, which fails on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected supply,
then proves the last netlist of that flow equal to the RTL and runs the early
sign-off on the placed design. ``make signoff`` rebuilds the block from a
clean checkout to GDS and runs the command and the scripts below, outside CI.

The project's own scripts cover what the command does not measure: a scan
shift simulation through every chain, a short four-state simulation in which
no control output is unknown after reset, the floorplan check in CI
(utilization, keep-outs, pin sides, macro orientation, chains and routing
layers), and the insertion delay and skew per domain, the Vt mix and the
strap share.

Figures from the runs
---------------------

Each figure comes from the run named, and the runs table records it. This
plan gives only the estimate.

.. list-table::
   :header-rows: 1
   :widths: 26 20 30 24

   * - Figure
     - Target
     - Source
     - Plan estimate
   * - Placed instances
     - about 50,000
     - first synthesis, then placement
     - 50,000
   * - Utilization at the floorplan
     - 52%
     - floorplan check in CI
     - 52%
   * - Core size
     - 1.3 times as wide as tall
     - floorplan
     - 154 x 118 um
   * - Setup and hold slack
     - not negative
     - sign-off timing, runs table
     - not estimated
   * - Insertion delay ``clk`` / ``clk_axi``
     - at most 350 / 420 ps
     - clock script of the project
     - not estimated
   * - SLVT share
     - at most 32%
     - Vt script of the project
     - not estimated
   * - Static IR drop
     - at most 17.5 mV
     - sign-off ir
     - not estimated
   * - Throughput
     - at least 1.0
     - ``workload`` run
     - 1.0
   * - Latency
     - at most 9 cycles
     - ``latency`` run
     - 9
