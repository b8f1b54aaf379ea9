Test plan
=========

The fragment merging unit is tested by one self-checking testbench,
``fmu_tb`` in ``tb/fmu_tb.sv``. It acts as the rasterizer, as shader dispatch
and as the AXI4-Lite master, and it compares every dispatched record with a
reference model (``tb/fmu_ref_model.sv``). Both are written from the interface
specification (Fragment merging unit interface), not from the RTL.

The bench always sends groups of four quads and always reads the four record
positions of a beat, so it runs unchanged at either internal lane count. It
takes ``LANES`` from ``fmu_pkg`` and uses it only where the specification
does: lane sets and runs at intake, the records allowed in a beat, the ring
rules at the merge stage and the throughput figure.

Running the bench
-----------------

The runs are listed under ``bench`` in ``design.json``. The sign-off command
builds the bench in Verilator and runs each entry from the project root::

   signoff run signoff/fmu.toml --only lock,design,bench --out build/signoff-bench

Every run prints its progress, ends with ``BENCH PASS`` or
``BENCH FAIL``, and stops itself after 60,000 cycles or 4,000 cycles without
progress. The whole set takes about 1.5 s in Verilator. The bench also runs
in the simulator named in ``tools/README.rst``.

The sign-off command allows a bench twelve runs, and the bench has twelve.
The flush, write-queue and dispatch-held cases therefore follow three of the
runs through ``+then``, once that run has passed its own final checks:
``+test=collide +then=write_queue``, ``+test=timeout +then=flush`` and
``+test=axi +start=axi +verilator+rand+reset+2 +then=dispatch_held``.
``+test=flush`` and ``+test=dispatch_held`` start those cases alone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run to start (table below).
   * - ``+then=NAME``
     - Cases to start after the run's own final checks: ``write_queue``,
       ``flush`` or ``dispatch_held``.
   * - ``+seed=N``
     - Seed of the stimulus.
   * - ``+start=KIND``
     - Power-up resets: ``both`` (default, both low for 4 cycles),
       ``together``, ``core`` or ``axi`` (section Resets).
   * - ``+trace_cycles=N``
     - Print the control ports for the first N cycles.
   * - ``+period_ns=T``
     - Core clock period, 1.136 ns unless given.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - ``workload``
     - Triangle strips in 2x2 stamps with dispatch always ready. Prints the
       throughput figure.
   * - ``latency``
     - Lone quads and full groups at an empty ring, quads behind a set with
       only a tile end, and 17 partial quads kept open behind a record that
       waits in retirement. Prints the latency figure.
   * - ``random``
     - Random groups, settings and dispatch back-pressure, seeds 1 and 2.
   * - ``bank``
     - Lanes that meet on one bank: intake cycles, ``rast_ready`` and
       ``BANK_STALLS``.
   * - ``wrap``
     - Ring wrap with stale scoreboard entries, every slot number at every
       place in a beat.
   * - ``overdraw``
     - A full tile over an open head slot, and a run that does not fit in
       the free slots.
   * - ``tile_end``
     - Tile ends on valid, empty and missing lanes in every lane.
   * - ``collide``
     - Merges and allocations on one pending-buffer macro, a queued merge
       whose slot is read while dispatch stops, three merges queued in one
       macro at once, a run held at the merge stage, and two primitives in
       one group. The queued cases run at every slot residue modulo 8, so
       that each macro sees them. Then the write-queue case (section Write
       queues).
   * - ``timeout``
     - The idle time-out around its limit, and the time-out turned off.
       Then the flush cases (section Flush).
   * - ``axi``
     - Register access, strobes, ``SLVERR``, counters, snapshots and the
       depth tolerance edges. Then the dispatch-held cases (section
       Dispatch held).
   * - ``reset``
     - The reset cases below.

Figures
-------

``FIGURE quads_per_lane_cycle`` is the number of valid quads divided by
``LANES`` times the cycles, over the longest stretch of groups in which every
port lane is valid. Each group counts against the cycles since the handshake
before it, and the first two groups of the stretch are left out because the
intake skid buffer can take the second one a cycle early. The bench fails the
run below 1.0, and also when the stretch holds no merge or no allocation.

``FIGURE latency_cycles`` is the worst count of cycles from the intake
handshake to the dispatch handshake over quads with partial and with full
coverage that have no older slot pending. The limit is 9. Lone quads behind a
set that holds only a tile end are among them, because tile ends must not
delay a quad.

Resets
------

The specification (section Resets) gives 4 core cycles as the minimum length
of ``rst_n`` and 2 core cycles for ``axi_aresetn``. Because it also asks for
both resets to be low together at power-up, a reset alone from a random start
is tested by holding the other reset for 20 more cycles, so that only the
reset at its minimum clears its own logic.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - What is checked
     - Run
   * - ``rst_n`` alone in mid-traffic, 4 cycles, in both ``clk_axi`` phases
     - ``rast_ready`` low from the first edge after ``rst_n`` is first
       sampled low and ``disp_valid`` from the second, a beat taken at that
       edge delivered, records in flight lost, configuration kept,
       snapshots cleared.
     - ``reset``
   * - ``axi_aresetn`` alone in mid-traffic, 2 and 4 cycles
     - AXI4-Lite outputs low until two ``clk_axi`` edges after release,
       registers at reset values, traffic undisturbed.
     - ``reset``
   * - Access in the first cycle after ``rst_n`` ends
     - A group offered through the reset is taken in the first cycle with
       ``rast_ready`` high. An AXI4-Lite access that waits through the reset
       completes with the right data.
     - ``reset``
   * - Access in the first cycle after ``axi_aresetn`` ends
     - A read queued while the reset holds is driven from the first
       ``clk_axi`` cycle after release and returns the reset value.
     - ``reset``
   * - Both resets overlapping, either one first, and ``axi_aresetn``
       inside ``rst_n``
     - As for each reset alone, and responses held across ``rst_n`` complete
       with their original response.
     - ``reset``
   * - Both resets at their minimum lengths together, from a random start
     - Every register, counter, snapshot and ``STATUS`` at its reset value,
       no record dispatched, then the whole reset run.
     - ``reset`` with ``+start=together``
   * - ``rst_n`` alone at its minimum from a random start
     - As above, after ``axi_aresetn`` is released 20 cycles later. The run
       then checks intake cycles and every counter exactly.
     - ``bank`` with ``+start=core``
   * - ``axi_aresetn`` alone at its minimum from a random start, inside a
       longer ``rst_n``
     - As above. The run then reads every register from its reset value.
     - ``axi`` with ``+start=axi``
   * - Each reset in each cycle of a transfer between ``clk`` and ``clk_axi``
     - ``rst_n`` in each of the 7 core cycles, and ``axi_aresetn`` in each
       cycle that follows a ``clk_axi`` edge, from the cycle in which valid
       rises for a write of ``DEPTH_TOL``, a read of ``DEPTH_TOL`` and a
       ``SNAPSHOT`` write. Transfers end with their own response across
       ``rst_n`` and are abandoned or completed across ``axi_aresetn``.
       ``DEPTH_TOL`` and ``QUADS_IN`` afterwards are as the reset leaves
       them, and the first access after release is checked.
     - ``reset``
   * - ``SNAPSHOT`` and ``rst_n`` on one edge, and on the edge before
     - Counters and snapshots read zero.
     - ``reset``

Every case passes at ``LANES`` = 2 and at ``LANES`` = 4. No case is listed as
a miss.

A random start state is made by the simulator, not by the bench. The
sign-off command builds the bench in Verilator with random initial values
allowed and runs it with ``+verilator+seed+1``. The three runs above carry
``+verilator+rand+reset+2`` in their plusargs, so every flip-flop and memory
of the design starts from a random value. In the simulator of
``tools/README.rst`` the same runs need its option for a random two-state
start of module ``fmu``. The bench judges no output before the reset has
reached the logic.

Counters under traffic
----------------------

A group's quads count in ``QUADS_IN`` when the group issues its last run,
which a held merge stage can delay by any number of cycles. A ``SNAPSHOT``
taken in a quiet state is therefore compared exactly, and one taken under
traffic is held between the quads already dispatched and the quads taken at
its write.

Flush
-----

The flush cases run after the time-out run (``+test=timeout +then=flush``).
Together they take about 0.25 s in Verilator.

The reference model places each flush in stream order. A flush written on
the edge of cycle W comes before every run that reaches the merge stage by
cycle W+2 and after every later run (Fragment merging unit interface,
section Flush). The bench takes a run of a group handshaken in cycle c as
run o to arrive in cycle c+o+4, later by the cycles in which the group held
``rast_ready`` low in the skid buffer. The model closes every slot that is
open at the flush and was allocated by a run that arrived by W+2, and it
leaves every slot of a group taken in cycle W-1 or later alone. A run that a
waiting merge stage could have held near the flush is decided from the
records, as the bench does for the timing rules, so no case places a flush
there unless it sends nothing behind the waiting run. Every record that a
flush closes in the model must be dispatched by W+7, plus one cycle for each
record ahead of it at the write and each cycle of dispatch back-pressure.
Merges into a flushed slot, or a slot of a later run that closes early, fail
the record comparison. The directed cases set the idle time-out to zero and
hold an older record at dispatch, unless they say otherwise, so that only
the flush closes their partial slots. Each case then also names the slots
that must be dispatched and those that must still be open before the bench
drains the tile slots.

.. list-table::
   :header-rows: 1
   :widths: 18 32 34 16

   * - Case
     - What it drives
     - What it checks
     - Fault
   * - ``STATUS`` ``pipe_empty``
     - A lone group of one run and one of two runs, taken from 1 cycle after
       to 6 cycles before a ``STATUS`` read. Flush writes with an empty
       pipeline, read on the write's edge and 2 and 4 cycles after it.
     - Bit 26 low exactly in cycles c+1 to c+3+n of a group of n runs taken
       in cycle c, and in cycle W+2 of a flush written on the edge of W.
     - F3
   * - No open slot
     - A flush with the ring empty, then a partial quad.
     - No record, ``STATUS`` occupancy 0 and bit 26 high. The later slot
       stays open for 100 cycles and after dispatch runs.
     -
   * - Dispatch held off
     - Six open slots, a flush with dispatch held, 100 cycles, then the
       next primitive at the same positions, then dispatch.
     - No record while dispatch is held. The six slots are dispatched
       unmerged once it runs, and the slots of the next primitive stay open.
     - F2
   * - Run that merges and allocates
     - An open slot, then a run of the next primitive that merges into it
       and allocates a partial slot, reaching the merge stage 2 and 1
       cycles before, in and 1 and 2 cycles after the cycle in which the
       flush acts.
     - Up to the flush cycle the merge happens and the new slot closes (in
       the flush cycle by the close at allocation). After it the merge does
       not happen and both new slots stay open.
     - F1
   * - Idle time-out
     - ``IDLE_TIMEOUT`` 10. An open slot whose time-out fires 1 cycle after,
       in and 1 cycle before the cycle in which the flush acts, and a run
       right after the flush.
     - The slot is dispatched exactly 5 cycles after the earlier of the two
       closes. The next run's slot closes on its own time-out, exactly
       19 cycles after its intake.
     -
   * - Tile end alone
     - No flush. 16 open slots in each tile slot, aligned so that slots 16
       apart in the ring differ in tile slot, a tile end of tile slot 0 and
       the next primitive over the tile slot 1 slots. Repeated until the
       block has stood at each of the eight 32-slot places of the ring.
     - The tile end closes exactly the tile slot 0 slots, and every tile
       slot 1 slot merges. This is the baseline for the case below, and it
       catches a tile end that reads another slot's tile slot.
     -
   * - Tile end in the run
     - Open slots in both tile slots, then a run with a tile end of tile
       slot 0 before or after a quad that could merge, 1 cycle before, in
       and 1 cycle after the flush cycle.
     - A quad before the tile end merges up to the flush cycle, a quad after
       it never merges. Up to the flush cycle every slot closes. After it
       the run's new slot stays open unless the tile end follows its quad.
     - F1
   * - Writes that do not flush
     - With two open slots, ``CTRL`` writes with bit 1 low, with
       ``wstrb[0]`` low, unaligned (``SLVERR``), and writes of bit 1 to
       ``STATUS``, ``DEPTH_TOL``, ``IDLE_TIMEOUT`` and ``QUADS_IN``. Then a
       ``CTRL`` write with ``wstrb`` 0001.
     - ``merge_enable`` stays 1, both slots stay open and merge with the
       next primitive. The write with byte 0 alone flushes.
     -
   * - New ``merge_enable``
     - A flush written with ``merge_enable`` turned off and turned on, with
       a run that could merge reaching the merge stage 3 cycles before to
       1 cycle after the flush cycle.
     - Runs that leave the merge stage after the write's edge use the new
       value, runs up to the flush cycle have their slots closed.
     -
   * - Two writes 4 cycles apart
     - Two flush writes on edges W and W+4 (the bench overlaps the second
       write with the first one's response), with single-quad runs reaching
       the merge stage in cycles W+2, W+4, W+6 and W+8.
     - The first three slots close (the first and third at allocation), the
       last stays open.
     - F5
   * - Ring full, two writes in one stall
     - Dispatch stopped, the ring filled to 255 slots of partial quads, a
       run of
       ``LANES`` quads that waits at the merge stage, two flush writes 4
       cycles apart while it waits, then a run behind it. Dispatch restarts
       60 cycles later.
     - ``STATUS`` shows the wait and bit 26 low after the writes. Every slot
       up to the waiting run is dispatched without a tile end, the waiting
       run's slots included, and the run behind keeps its slots open.
     - F2, F5
   * - Ring full, a write before the stall and one in it
     - As above, with one flush before the waiting run arrives and one
       while it waits.
     - As above. The second flush closes the waiting run's slots.
     - F2, F5
   * - End of a pass
     - 111 random groups with dispatch stopped until the last group waits
       at intake, then dispatch at 25%. The bench reads ``STATUS`` until
       bit 26 is high and then writes the flush. The last group holds two
       partial quads of a new primitive.
     - Bit 26 read low at least once after the last handshake. Every record
       of the pass is dispatched after the flush, with the time-out off and
       no tile end.
     - F3
   * - ``rst_n``
     - A flush write with ``rst_n`` low for 4 cycles from 7 cycles before
       to 6 cycles after its valid rises. A group with a partial quad is
       offered through the reset, and two more are taken 6 and 7 cycles
       after ``rst_n`` rises, so that their runs reach the merge stage in
       the cycle in which a write held by the reset acts and in the one
       after.
     - The write ends ``OKAY``. A write taken while ``rst_n`` is low is
       dropped and every partial slot stays open. A write held by the
       reset is taken 8 cycles after ``rst_n`` rises and closes the slots
       of the first two groups, not the third.
     -
   * - ``axi_aresetn``
     - An open slot and a flush write with ``axi_aresetn`` low for 2 cycles
       from 0, 2, 4 and 6 cycles after its valid rises.
     - A write that an edge took flushes, its response abandoned or not. A
       write abandoned before its edge does not.
     -
   * - Workload
     - Triangle strips of 16 tiles with dispatch ready, and a flush every
       150 to 400 cycles, written once the model holds open slots.
     - Record by record against the model, with at least five flushes and
       at least one slot closed by them in the model.
     -
   * - Request taken as a waiting flush acts
     - The ring filled to 255 slots with dispatch stopped, a run of
       ``LANES`` quads waiting at the merge stage and runs of one quad
       behind it until ``rast_ready`` is low. Two flush writes 4 cycles
       apart. Dispatch restarts so that the waiting run passes 1 cycle
       after, in, and 1 cycle before the cycle in which the second
       request is taken. The bench finds the pass from the first cycle
       with ``rast_ready`` high again, and repeats a trial at the measured
       delay until one meets the pass.
     - The waiting run's slots close. The slot of the run behind it closes
       when the second request was taken in or after the pass cycle, and
       stays open when it was taken before, where both requests act as
       one flush. The run met the pass in its second trial.
     -

This last case runs after the others, so that their random stimulus does
not depend on it. The stage passed 2 cycles after ``disp_ready`` rose in
every trial. The model closes nothing past the waiting run for these two
flushes, and the case decides the run behind from the records.

Every case was seen to fail on a bad input. Each row below is a copy of the
RTL or bench with one change.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - What failed
   * - No flush in the close at allocation
     - Run that merges and allocates in the flush cycle (slot still open,
       dispatch later than W+7), tile end in the run, workload record
       comparison
   * - Request not held through a stall
     - Ring full: 165 of 400 slots dispatched, the waiting run's slots open
   * - Request taken in both core cycles of its ``clk_axi`` cycle
     - Run one cycle after the flush closed, workload record comparison,
       idle time-out (the next run's slot dispatched 9 cycles after intake
       instead of 19)
   * - Request taken in the core cycle after the right one
     - ``rst_n`` (the third group's slot closed)
   * - Request taken only while ``axi_aresetn`` is high
     - ``axi_aresetn`` (slot open after a write taken just before the
       reset)
   * - Flush and time-out closing only when the other does not
     - Idle time-out (slot dispatched late)
   * - No flush in the close of open slots
     - Dispatch held off (merges into flushed slots), workload record
       comparison, ring full (no progress)
   * - Request never cleared
     - ``pipe_empty`` after a flush, no open slot (later slot closed)
   * - Flush without ``wstrb[0]``
     - Writes that do not flush (slots closed, merges missing)
   * - Flush on every ``CTRL`` write with ``wstrb[0]``
     - Writes that do not flush, after the writes with bit 1 low were added
   * - ``pipe_empty`` without the intake buffer, the route stage, the read
       stage, the merge stage or the waiting flush (five copies)
     - ``STATUS`` ``pipe_empty``, each at the stage left out
   * - Bench writes the flush without waiting for bit 26
     - End of a pass: records of the pass still open after the flush
   * - A tile end that closes the other tile slot's slots, or reads the
       tile slot of the slot 16 away, for all slots or for slot 77 or 250
       alone
     - Tile end alone (a tile slot 0 slot still open, or a tile slot 1 slot
       closed early and not merged)
   * - A flush request dropped when it is taken in the cycle in which a
       waiting flush acts (``flush_waiting`` loads the request only while
       no flush waits)
     - Request taken as a waiting flush acts (1 error): the run behind
       still open in the trial that met the pass, and in no other trial or
       case

Write queues
------------

The write-queue case follows ``collide`` (``+test=collide
+then=write_queue``) and fills a pending-buffer write queue to its
nearly-full level (more than six of eight entries), which no other run
reaches. It opens one slot at each of 160 positions (ten rows of tile slot
0) behind a full quad, so that slot ``first + j`` holds quad ``j``. The
next primitive then merges into all of them, one macro at a time. Each
group holds quads ``j``, ``j + 16``, ``j + 8`` and ``j + 24``, which share
slot bits 2:0 and with them one macro, and each run pairs two of them on
different banks. No lane allocates, so each queue takes two merges a cycle
and drains one, and twenty merges into one macro in a row hold the merge
stage at the nearly-full level. The case requires every record of the
first primitive to be merged and ``RING_STALLS`` to rise. It adds about 370
core cycles.

The case was seen to fail on two copies of the RTL, each with one change,
on which ``collide`` alone passes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - ``collide``, then ``write_queue``
   * - As it is
     - pass, merge stage waited 28 cycles
   * - ``queue_nearly_full`` never set
     - fail (20 errors): no wait, merged records lost
   * - Bit 0 of the read pointer of the write queue of pair 0, side 1
       held at 1
     - fail (10 errors): merged records lost

Without the wait the queue overflows and overwrites merges that it has not
yet written. With the read pointer held, the queue reads only its odd
entries, so merges in the even entries are never written and are
overwritten when the write pointer wraps. In ``collide`` alone the slot of
such a merge is read before its entry is used again, and the read takes
the merge from the queue, so the record is still right.

Dispatch held
-------------

The reference model follows the dispatch port for ``STATUS`` bit 27
(*Fragment merging unit interface*, section Dispatch held) in every core
cycle. It counts a cycle as held when ``disp_valid`` is high and
``disp_ready`` low and the block reset does not act on the edge that ends
it, and it gives a read the OR of the two core cycles of its ``clk_axi``
period. Every ``STATUS`` read of every run is compared with it, so the
random, reset and flush runs check the bit too.

The directed cases follow the ``axi`` run (``+test=axi +start=axi
+verilator+rand+reset+2 +then=dispatch_held``) and add about 3,500 core
cycles to it.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Case
     - What it drives
     - What it checks
   * - Idle port
     - No record offered, with ``disp_ready`` always low, always high, high
       at random in half the cycles and high only with ``axi_phase``. Eight
       reads each, at the start of the run and again at its end.
     - Bit 27 low on all 64 reads.
   * - One held cycle
     - A lone full quad, whose beat is refused in its first cycle only. The
       held cycle lies from 3 cycles before to 2 cycles after the edge of a
       ``STATUS`` read, so it falls in both phases of ``axi_phase`` and in
       the read's own period, the one before and the one after.
     - The bench finds exactly one held cycle where it was planned. Bit 27
       is high only when that cycle is the read's cycle or the one before.
   * - Ready in one phase
     - 100 groups of four full quads with ``disp_ready`` high only in
       cycles with ``axi_phase`` high, then only in cycles with it low.
       ``STATUS`` reads back to back until the last record has left.
     - Every read that finds a beat offered in both cycles of its period
       reads high (66 such reads in each half).
   * - Long hold
     - Eight groups of full quads with ``disp_ready`` low, 40 reads over
       about 240 cycles, then dispatch released and six more reads.
     - High on all 40 reads, low on the six after the records left.
   * - Alternating ready
     - 100 groups of full quads with ``disp_ready`` low in 1 of every 3
       cycles, then in 2 of every 5. Each read waits 0 to 2 ``clk_axi``
       cycles at random, so that the reads do not keep one place in the
       pattern.
     - Each read equals the held cycles of its period. Both values must be
       seen (22 high and 19 low, then 17 and 26).
   * - ``rst_n`` with a beat held
     - A beat waits with ``disp_ready`` low. ``rst_n`` is low for 4 cycles
       and first sampled at edge L, with a read on edge L-2, L-1, L, L+1
       or L+2 and two more reads queued behind it. Then a new record is
       held back.
     - The read before the reset acts is high. The two reads after the
       reset are low, and the new held record sets the bit again.
   * - ``rst_n`` with ``axi_aresetn``
     - As above, with ``axi_aresetn`` low for 2 cycles from edge L or L+1,
       whichever follows a ``clk_axi`` edge.
     - The read on edge L-2 completes and is high. The later ones are
       abandoned by ``axi_aresetn``, as AXI allows. The reads after both
       resets are low, then high again with a held record.
   * - Reset on the read's cycle
     - Four groups of full quads held back. ``disp_ready`` is high only in
       the cycle that ends on edge L+1, so the next beat is held only in
       the cycle that ends on L+2, where a read is taken.
     - Bit 27 low, because the reset acts on edge L+2.
   * - Scan shift
     - A beat held, both resets asserted, ``scan_en`` high for 100 cycles
       with random ``scan_in``, then ``rst_n`` for 4 more cycles and
       ``axi_aresetn`` for 2. The bench checks no port from the first shift
       cycle until the reset has reached the logic.
     - Registers, counters and ``STATUS`` at their reset values, bit 27
       low. Then a held record reads high and an idle port low.

The RTL has no scan chains, since they are stitched after placement, so
in the RTL the shift case only drives the test enable of every clock gate,
which clocks the ``clk_axi`` side and the counters on every edge. The
chains themselves are shifted by the project's scan shift simulation of the
routed netlist. The same bench run on the netlist would shift them too, but
no gate-level run of this bench has been made on a netlist with stitched
chains of this layout, and whether the sign-off command's gate-level runs
let the bench drive ``scan_en`` was not checked. No case holds a beat through ``axi_aresetn`` alone. The bit does
not depend on that reset, and the model check covers the reads of the
``axi`` and ``reset`` runs around it.

Every case was seen to fail on a bad input. Each row below is a copy of the
RTL or the model with one change, run once on all twelve runs. Because the
per-read comparison with the model stops a run at its twentieth error, each
RTL copy was also run with that comparison left out and no error limit, to
show the cases' own checks.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Bad input
     - Runs that failed
     - Cases whose own checks failed
   * - Bit 27 from the stall register alone (the cycle before)
     - ``axi`` with the directed cases, ``timeout`` with flush
     - One held cycle (held in the read's cycle), ready with ``axi_phase``
       low, alternating ready
   * - Bit 27 from the read's own cycle alone
     - ``axi`` with the directed cases
     - One held cycle (held in the cycle before), ready with ``axi_phase``
       high, alternating ready, ``rst_n`` with the read on edge L+2
   * - The read's cycle counted while the reset acts
     - ``axi`` with the directed cases (2 errors)
     - Reset on the read's cycle, alone
   * - ``disp_valid`` left out of the term of the read's cycle
     - ``axi`` with the directed cases, ``overdraw``
     - Idle port, ready with ``axi_phase`` low, alternating ready, both
       ``rst_n`` cases (reads after the reset), scan shift
   * - Bit 27 inverted (as from a flop with only an inverted output)
     - All twelve
     - Every case
   * - Bit 27 tied low
     - ``axi`` with the directed cases, ``collide``, ``overdraw``,
       ``timeout`` with flush
     - Every case that holds a beat
   * - Model counting the read's own cycle alone, on the correct RTL
     - ``axi`` with the directed cases
     -
   * - Model counting the cycle on which the reset acts, on the correct
       RTL
     - ``axi`` with the directed cases (1 error, reset on the read's
       cycle)
     -

Mutants
-------

The sign-off command draws its mutants from the RTL text alone, so the
default draw is the same in every run of this RTL, and ``--seed N`` gives
another draw. Run the function checks and a further draw with::

   signoff run signoff/fmu.toml --only lock,design,bench,coverage,mutants --out OUT_FOLDER
   signoff run signoff/fmu.toml --only mutants --seed 1 --out OUT_FOLDER -j 4

Results of run r25 (the first command, on the RTL and bench of this
version) and of the ``--seed 1`` and ``--seed 7`` draws, run with the
second command on the same files:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Check
     - Result
   * - Lock
     - pass, 0 of 8 locked files missing or changed
   * - Design
     - pass, 14 of 14 items, 12 bench runs
   * - Bench, twelve runs
     - pass, about 1.5 s in all
   * - ``FIGURE quads_per_lane_cycle`` and ``latency_cycles``
     - 1.000 and 9
   * - Coverage, lines and branches
     - 100% (945 of 945), 99.35% (306 of 308)
   * - Mutants, default draw, all and control (limits 26 of 30, 14 of 20)
     - 29 of 30 (3 more proved equivalent), 19 of 20 (1 more)
   * - Mutants, ``--seed 1``
     - 30 of 30 (1 more proved equivalent), 20 of 20
   * - Mutants, ``--seed 7``
     - 28 of 30 (1 more proved equivalent), 18 of 20 (1 more)

The two branches not reached are the else of the upper byte strobe of
``IDLE_TIMEOUT`` in ``fmu_config`` and the idle count at its limit in
``fmu_slot_table``. The draws ``--seed 2`` to ``--seed 6`` were not taken
on this version.

Flush and dispatch-held mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every mutant of the flush logic and of ``STATUS`` bit 27 in the three draws
is caught. The last column names the run that failed in the report.

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 30

   * - Draw
     - Mutant
     - Change
     - Failing run
   * - default
     - 14
     - ``flush_take`` stuck at 1
     - ``bank``
   * - default
     - 15
     - ``pipe_empty`` inverted
     - ``bank``
   * - default
     - 104
     - ``flush_waiting && !pass`` inverted
     - ``bank``
   * - default
     - 4
     - ``~disp_ready`` inverted at the stall register's input, which feeds
       ``DISPATCH_STALLS`` and the earlier term of bit 27
     - ``bank``
   * - ``--seed 1``
     - 10
     - ``~axi_phase`` inverted in ``flush_take``
     - ``timeout`` with flush
   * - ``--seed 1``
     - 19
     - the route stage's term of ``pipe_empty`` inverted
     - ``bank``
   * - ``--seed 7``
     - 8
     - ``flush_request`` never set (``ctrl_write & axi_wstrb[0] &
       axi_wdata[1]`` stuck at 0)
     - ``timeout`` with flush
   * - ``--seed 7``
     - 18
     - ``flush_request & ~axi_phase`` inverted
     - ``bank``
   * - ``--seed 7``
     - 9
     - ``~disp_ready`` stuck at 0 in bit 27, so that the bit shows only
       the cycle before the read
     - ``axi`` with the dispatch-held cases

No draw holds a mutant of ``read_live``, of the flush terms of the close
or of bit 27 in the slave's read value. The bad inputs of sections Flush
and Dispatch held cover them.

Cases aimed at single mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three runs end with a case written for a mutant that the other cases did
not show. In run r25 each of these runs is the one that fails on the
mutant named.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Run
     - Mutant of the default draw
     - Case
   * - ``reset``
     - 90, the reset no longer opens the clock gate of the slot flags of
       slots 80 to 95
     - One slot is opened in every block of 16 slot numbers (slot
       16b + 15 - b in block b, so that the 226 slots in the ring stay
       below the pressure level), ``rst_n`` is applied alone for 4
       cycles, and every slot number is then taken alone after the record
       before it has left. A slot that the reset left open is closed by
       the first quad after the reset, and its closed flag sends a record
       that holds no quad when the ring head reaches it. The same walk
       runs after the random power-up, where a random close flag opens
       the gate by itself, so only the walk after ``rst_n`` shows the
       mutant.
   * - ``wrap``
     - 102 and 110, an owner's close that no longer reaches some slot
       numbers
     - Four laps open three slots behind a full quad, close them in the
       next group by merges or by splits, and require their records within
       16 cycles of that group's handshake. The laps close every slot
       number from both internal lanes.
   * - ``overdraw``
     - 27, the load of validity group 25 (tile slot 1, row 9) stuck at 1
     - The next value of a validity group includes the tile-end clear and
       the allocations of the run at the merge stage, also while that run
       is held. The case keeps the ring two slots short of full with
       dispatch stopped, holds a run that merges ahead of a tile end of its
       own tile slot in every row of both tile slots, lets one beat out
       and requires the merge. With the group loading while the run is
       held, the entry is cleared and the run splits.

Survivors of the default draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both survivors leave a scoreboard validity bit set that should be clear.
They are the same changes as the entry-validity survivors of earlier
releases, whose equivalence checks ended undecided (below). The merge
logic has not changed since release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Mutant
     - Place and change
     - Earlier draws
   * - 23 (all)
     - ``rtl/fmu_merge.sv`` line 255, ``g_entry[20].valid_word[2]`` stuck
       at 1 in the next value of the validity bits. Entry 322 reads as
       valid in the next value of group 20 unless tile slot 1 ends.
     - Mutant 22 of release 1.2 and 23 of release 1.3
   * - 106 (control)
     - ``rtl/fmu_merge.sv`` line 264, ``tile_close[1]`` stuck at 0 in the
       load of one validity group. The tile end of tile slot 1 no longer
       loads group 19 (entries 304 to 319), so their validity bits stay
       set. The other 15 groups of that tile slot keep their own term.
     - Mutant 105 of release 1.2 and 106 of release 1.3

Mutant 32 of release 1.2 (entry 101 set when lane 1 allocates and its tile
does not end after it) is of the same class and lies in none of the three
draws above.

No test can show a validity bit that is set when it should be clear. A
quad reads its entry's validity only together with the owner slot: it
merges into the owner, splits from it or closes it only when the owner slot
is open and was allocated at the quad's own position (``at_position``).
Such a slot was allocated at that position after the last reset, and that
allocation wrote the entry and set it valid. An allocation that a tile end
of its own tile slot follows in the same run closes its slot at once and
sets nothing. Every later clear of the entry comes from a tile end of its
tile slot or from ``rst_n``, and closes the slot in the same cycle, and a
later allocation at the position makes another slot the owner. A flush
only closes slots, so it opens no new way to an entry. Whenever the owner
is open at the quad's position, the entry is therefore valid in the design
as written, and a validity bit held at 1 changes no decision.

This is an argument, not a proof, and the two mutants stay listed as
survivors. Sign-off's own proof did not decide them within its minute. The
testbench is frozen for this version, so no test was added for them.

Equivalence checks of the validity mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

You run the checks with ``make mutant-proofs`` (``tools/README.rst`` names
the tools). The patches of the mutations are in ``tools/mutant_proofs``.
The checks below were run on the RTL of releases 1.2 and 1.3. The merge
pipeline (``fmu_pipe``) of the present RTL is that of release 1.3, since the
dispatch-held status changed only the counters, the AXI4-Lite slave and the
top, and the checks were not repeated. Each mutant is compared with the RTL
at ``fmu_pipe``, both ways: the netlist of the original RTL against
the mutated RTL, and the netlist of the mutated RTL against the original
RTL. Registers are free, the run starts from four cycles of ``rst`` and
``intake_reset``, ``scan_en`` is held at 0, and the scoreboard macros are
compared at their pins. The rest of the block is the same in both designs,
so a pass of both ways at ``fmu_pipe`` is what would count as the proof for
``fmu``. Each way has 900 s. Only exit 0 counts as a pass, and the target
fails when any way ends otherwise.

.. list-table::
   :header-rows: 1
   :widths: 14 34 22 30

   * - Mutant
     - Change
     - What was run
     - Result
   * - 22 (1.2), 23 (1.3)
     - Entry 322 held valid in the next value of group 20
     - Both ways, 900 s each
     - Undecided both ways, no difference found
   * - 32 (1.2)
     - Entry 101 set when lane 1 allocates
     - Both ways, 900 s each
     - Undecided both ways, no difference found
   * - 105 (1.2), 106 (1.3)
     - No tile-end load of validity group 19
     - Both ways, 900 s each
     - Undecided both ways, no difference found
   * - Control: the RTL of 1.2 and of 1.3 as it is
     - none
     - Both ways
     - Equivalent, 22 s to 29 s each way
   * - Control: mutant 3 (1.2), caught by ``random +seed=2``
     - Bit 0 of the write index of bank 3 cleared when lane 1 does not
       write bank 3
     - Both ways
     - Not equivalent in about 60 s each way, at ``waddr_in[0]`` of bank 3
       in frame 20
   * - Control: mutant 27 (1.2), caught by ``axi``
     - No merge of a later run of the same primitive
     - Original netlist against mutated RTL, 600 s
     - Undecided, no difference found

None of the five validity mutants is proved equivalent. The controls show
that the job proves equal designs and refutes a shallow difference, and
mutant 27 shows that an undecided result says nothing either way: it is a
real difference that needs three runs of the pipeline to show, and the
checker found neither a proof nor a trace in its budget. The same was seen
with other settings on mutant 22: the whole block (``fmu``) with 900 s,
``fmu_pipe`` with 1,200 s, unset registers chosen after the reset, and a
search limited to moved registers all ended undecided. The checker's mode
that starts both designs from the reset reports a difference even for the
unmutated block, at ``axi_bresp`` in frame 9. The AXI4-Lite registers are
reset only at ``clk_axi`` edges, and ``clk_axi`` stops while ``rst_n`` is
low, so the two designs can show different power-up values there after the
reset. That mode was not used.

A proof needs this invariant of the original RTL: every open slot has the
validity bit of its own position set. Under it a set validity bit changes
no merge, split or close, because ``at_position`` also needs the owner slot
open at the quad's position. Each of the five mutants only leaves more
validity bits set than the original, so with the invariant the two designs
take the same decisions and keep all other state equal. The invariant rests
on the slot flags, slot positions and validity flip-flops alone, not on what
the scoreboard macros hold, so comparing the macros at their pins is not
what stops the proof. It holds in the RTL for these reasons:

* Reset clears every validity bit and every open flag.
* A slot opens only by an allocation that passes the merge stage, which
  sets the validity bit of its position in the same cycle. An allocation
  that a tile end of its own tile follows in the same run closes at once and
  sets nothing.
* A slot's position is written only while the slot is free.
* A validity bit is cleared only by a tile end that passes the merge stage,
  and the same tile end closes every open slot of that tile slot. A held
  run (no pass) neither clears nor closes.
* A flush only closes slots.

The checker's relation search did not find this invariant in its budget,
and no hint file stating it was given, because the pages that describe the
hint format are not installed with the checker. The mutants therefore stay
listed as survivors, with the argument above in place of a proof.

Survivors of the ``--seed 7`` draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same four numbers survived the ``--seed 7`` draw of release 1.4. None
lies in the flush logic or bit 27. The twelve runs pass with each of them,
and the readings below come from the RTL, with no run or proof made for
them. A test that reaches them would be new, and the testbench is frozen
for this version.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Mutant
     - Place and change
     - Reading
   * - 21 (all)
     - ``rtl/fmu_slot_table.sv`` line 211, ``age_step == 2'd2`` becomes
       ``age_step == 2'd3``
     - ``age_step`` is never 3, so a run whose last primitive is two or
       more past the stage's no longer closes the open slots at once. They
       are marked behind and close at the next primitive step or by
       another rule. A difference in the records needs a later quad of the
       newer primitive at such a slot's position whose previous primitive
       was one below it, with disjoint coverage and the same state, which
       would then merge into it.
   * - 29 (all)
     - ``rtl/fmu_slot_table.sv`` line 171, one value of ``head_close[s] =
       ring_low || ring_short`` stuck at 0
     - The ring-pressure close is lost for one slot number at one of the
       four places at the ring head. The report does not say which, and it
       was not traced in the mutated netlist. It shows only when that slot
       is open at that place under pressure and no other rule closes it.
   * - 96 (control)
     - ``rtl/fmu_slot_table.sv`` line 140, the condition that steers one
       lane's position, close and behind flag into one low-bit word stuck
       at 1
     - The report does not name the lane or word. For lane 0 a later lane
       that allocates into the word overrides it, and otherwise the word
       reaches only slots that the run reserves but does not open, whose
       position and behind flag the next allocation writes again. The
       reading does not cover lane 1.
   * - 103 (control)
     - ``rtl/fmu_readback.sv`` line 71, the register of the tile ends ahead
       of the merge stage's run loads while that stage waits
     - While the merge stage holds run A, the route stage holds run B, so
       A takes B's tile ends ahead of its first lane. This differs only
       when the two runs differ in the tile ends of a set without a valid
       quad that enter ahead of them.
