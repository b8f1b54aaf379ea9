Protocol models
===============

Two Murphi models check the parts of the block where requests meet on a slot
or a scoreboard entry. ``model/slot_protocol.m`` follows a pending-buffer slot
from allocation to dispatch as messages between the merge stage (S3), the
pending-buffer write queues and retirement. ``model/pipeline.m`` follows S3,
S4 and R0 cycle by cycle with the scoreboard forwarding history. Both are
written at the smallest size at which quads collide on a position and slot
numbers wrap.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. Run::

   make -C model

For each model, make generates the verifier, compiles it with
``cc -O2 -mcx16`` and runs it on 4 threads under a memory and a time limit.
The verifier writes its log to ``build/model/NAME.log``, and make prints the
result lines. Make fails when a check fails, when a run passes the limit, and
when the tool is missing.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Variable
     - Default
     - Meaning
   * - ``THREADS``
     - 4
     - Verifier threads.
   * - ``MEMORY_KB``
     - 8000000
     - Virtual memory limit of the verifier.
   * - ``TIME_LIMIT``
     - 300
     - Seconds before a run counts as failed.
   * - ``BUILD``
     - ``../build/model``
     - Output folder, relative to ``model/``.

Results of the committed models, from ``make -C model`` on this machine:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Model
     - States
     - Rules fired
     - Run time
   * - ``slot_protocol``
     - 3,031,776
     - 10,564,256
     - 139 s
   * - ``pipeline``
     - 6,271,052
     - 87,794,728
     - 102 s

The slot protocol run includes the proof of its two liveness properties.
The search takes 35 s on 4 threads, and the proof, which runs on one thread,
takes the rest. Run times vary by about 15% with the load on the machine.

Slot protocol model
-------------------

The model has three agents. The merge stage holds the slot table (``open``,
``addr``, ``age``), the scoreboard entries, ``tail`` and the group that it
is working on. Each S3 cycle sends one bundle to the pending buffer, which
carries an allocate or merge write for each lane and the set of slots that
close in that cycle. A cycle can also be a bubble, with an empty bundle. The
pending buffer keeps a state for every slot (free, open or closed), the
``merged`` bit of its record, and one write queue for each macro.

An allocation writes both macros of its pair. A merge is written directly
when its macro has no allocation write and an empty queue in that cycle, and
otherwise waits in the queue of that macro. A queue drains one entry in a
cycle in which its macro has no direct write, and in no other step.
Retirement reads up to two closed slots from ``ring_head`` without looking at
the queues. For each slot that it reads, it looks up the queue of the slot's
mutable half, ORs a queued merge of that slot into the record and drops the
entry. It then moves ``ring_head`` (the free message) and sends the records
through a retire path that holds two beats. Dispatch takes a beat at any
time, so dispatch back-pressure of any length is covered.

From any state with a queued merge, the model can enter a starved mode in
which no queue drains. This stands for groups in which every lane allocates,
so that every macro is written in every cycle. The mode ends when the queues
are empty, because only the merges already waiting depend on it. The
liveness properties must hold in this mode as well, so no state can rely on
a queue getting its port.

Every message that meets a slot in the wrong state stops the run:

* an allocation of a slot that is not free,
* a merge write to a slot that is not open, or a second merge into one slot,
* a merge that finds its queue full,
* a close of a slot that is not open,
* a queued merge that drains onto a free slot, or onto a later allocation
  of its slot.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Size
     - Value
   * - Lanes
     - 2. Lane 1 is at the other position and not older than lane 0.
   * - Slots
     - 4, ring pointers of 3 bits (slot number and wrap bit).
   * - Positions
     - 2, each in its own tile slot.
   * - Primitives
     - Distance from ``s3_prim`` of 0, 1 or 2 for each lane.
   * - Coverage
     - Two samples: each quad covers one or both.
   * - Macro pairs
     - Slot modulo 2, so slots 0 and 2 share a pair. The mutable half of
       slot ``s`` is in macro ``(s / 2) mod 2`` of its pair, so slot 0 and
       slot 2 have their mutable halves in different macros.
   * - Write queues
     - One for each of the 4 macros, 1 entry deep.
   * - Ring pressure
     - Below 2 free slots, or fewer free slots than valid lanes, the two
       slots at ``ring_head`` close.
   * - Retirement
     - Up to 2 records a beat, 2 beats between R0 and dispatch.
   * - Idle time-out
     - Off.

The checks are these:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - How
   * - Ownership
     - An open slot is named by exactly the entry of its own position. A merge
       reaches only an entry whose slot has not closed since its allocation
       (a ghost flag marks entries whose slot closed). An allocation never
       takes a slot that retirement has not read. A queued merge carries a
       ghost copy of its slot's allocation number and must drain onto that
       allocation.
   * - Data
     - When retirement reads a slot and has taken its queued merge, the
       ``merged`` bit equals what the merge stage decided for the slot, so
       no merge write is missing and none is added.
   * - Order
     - Every allocation carries a sequence number, and retirement reads them
       in sequence.
   * - Deadlock
     - From every state the group in S3 can pass, and the ring can drain to
       empty (liveness), with the idle time-out off. Groups with more lanes
       than free slots are included, and so is the starved mode, in which
       no queue drains.

Pipeline model
--------------

One rule is one clock cycle. Its inputs are the group that enters S2 (a
bubble, a tile end without a quad, or a quad at either position of the same
or the next primitive) and ``queue_nearly_full``. A group reads the scoreboard
macro at the edge on which it enters S2 and gets the word as it was before
any write on that edge. S3 forwards from H1, H2, H3 and then the read data,
merges, allocates and decides every close. The H registers shift only when S3
hands a group or a bubble to S4, and the macro write of a group is issued
once, in its first cycle in H1. ``entry_valid`` is read live. The S4 register
carries the pending-buffer write and the closes to the pending buffer in the
next cycle. R0 reads up to two closed slots from ``ring_head`` on the flags as
they were at the start of the cycle. The idle time-out is 2 cycles.

Both positions are in one bank, so the history compare of the index is used,
and every group carries one quad (two quads on one bank are serialized into
two groups).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - How
   * - Forwarding
     - In every cycle with a quad in S3, waiting or not, the forwarded entry
       of a valid position equals a ghost copy that S3 updates when it
       decides.
   * - Write before read
     - A ghost flag is set for a slot when S3 decides a write to it and
       cleared when the write reaches the pending buffer. R0 must never read
       a slot with the flag set.
   * - Ownership
     - An open slot is named by the entry of its own position, and an
       allocation never takes a slot that is open or closed and unread.

What the models leave out
-------------------------

* The merge rules on keys and depth (rules 6 and 7) and ``merge_enable`` are
  not modelled. A split is caused by overlapping coverage, a closed owner
  slot or a primitive distance instead, which has the same effect on slots.
* The slot protocol model applies a bundle in the same step as the S3
  decision that made it. The pending buffer works on it in the next cycle
  in the design, but nothing else reads the slot in between.
* In the slot protocol model each macro holds one slot's mutable half, so a
  queue never holds more than one merge and ``queue_nearly_full`` never rises.
  The lookup of a slot among several entries of one queue, and the order in
  which a queue drains, are not checked.
* The slot protocol model takes a queue drain and a read in separate steps.
  In the design they can fall on one edge, where the read returns the word
  before the drain writes it and the queue entry must still be taken.
* In the starved mode the queues keep their entries also while S3 waits. In
  the design a waiting S3 writes nothing, so the queues drain. The mode
  therefore allows more runs than the design, which is safe for the checks
  that pass.
* The pipeline model was cut to finish in five minutes. Its quads all have
  the same partial coverage, so the entry coverage is shown by the merged
  bit, a quad is at most one primitive ahead of ``s3_prim``, and it has no
  pending-buffer queues and no dispatch back-pressure. Queued writes and
  back-pressure are checked in the slot protocol model. With the queues and
  back-pressure the pipeline model did not finish in 300 s (more than 15
  million states).
* S0 and S1 are not modelled. A group enters the model at the edge of its
  scoreboard read. Bank-conflict splitting is seen only as bubbles.
* Neither model covers the dispatch packing, the counters or the AXI4-Lite
  side.

What had to be decided
----------------------

* The ring pointers ``tail`` and ``ring_head`` need a wrap bit (9 bits for 256
  slots). With 8-bit pointers a full ring cannot be told from an empty one
  (see below).
* S1 and S2 hold with S3 while S3 waits, and no read is issued in a waiting
  cycle. Bubbles in front of a waiting group are not squeezed out.
* The pending buffer applies a bundle in this order: allocation writes,
  merge writes (direct or queued), one drain on each macro without a direct
  write, and then closes. A merge that queues in a cycle does not drain in
  that cycle.
* The idle time-out closes all open slots in the cycle in which the counter
  reaches ``IDLE_TIMEOUT``, that is the ``IDLE_TIMEOUT``-th consecutive cycle
  without a valid quad in S3.
* Ring pressure closes among the ``ring_head`` slots are decided after the
  merges of the same cycle, also in waiting cycles and in cycles without a
  quad.
* A slot allocated in a group gets its age from the last primitive of the
  group, and other open slots age by the distance of that primitive from
  ``s3_prim``. A group without a valid quad leaves the ages alone.
* A tile end is applied after the lanes of its group.
* ``retire_busy`` is high while a beat is between R0 and dispatch.

Findings
--------

**Retirement waiting for a queued merge.** In the first design, R0 did not
read a slot while a merge for it was queued (a ``write_pending`` flag per
slot). The first version of this model let a queued write complete at any
later time, which assumed that every queue gets a free port. A queue does
not while every lane allocates, because each group then writes all eight
macros. The head slot then waits, the ring fills, and only the S3 wait that
follows frees the ports. The testbench found this as lost throughput. In
the current design the read takes the queued merge along, and the model
drains a queue only on a free port and checks the starved mode. With
retirement waiting for the queue again, the model reports a deadlock in the
starved mode after 7 steps (see below). In the design the same run ends in
a full ring and a stalled S3, not in a deadlock.

**Full ring with 8-bit pointers.** With ``tail`` and ``ring_head`` of 8 bits,
``free`` reads 256 when the ring holds 256 slots. A group with one valid lane
passes when 255 slots are in use and fills the ring. The next group then
allocates the slot at ``ring_head``, which has not been read, and the
empty-ring close rule treats the full ring as empty. The slot protocol model
with 2-bit pointers (``POINTERS`` set to ``SLOTS``) fails the ownership check
after 3 groups (5 quads, no retirement). The committed model uses a wrap bit
and passes.

Broken variants
---------------

Each model was run on broken copies to show that its checks can fail. The
copies are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Variant
     - Failed check
     - Counterexample
   * - Pipeline: the H registers shift in every cycle, also while S3 waits
     - S3 sees a stale scoreboard entry
     - 11 cycles
   * - Slot protocol: the read ignores the queue
     - Record coverage differs from its merges
     - 5 steps (3 groups, 2 reads)
   * - Slot protocol: the read ORs the queued merge but keeps the entry
     - Queued merge reaches a free slot
     - 6 steps (4 groups, 2 reads)
   * - Slot protocol: as above, with a drain onto a free slot allowed
     - Queued merge reaches a reused slot
     - 7 steps (5 groups, 2 reads)
   * - Slot protocol: retirement waits for a queued merge of its slot
     - Deadlock in the starved mode
     - 7 steps (4 groups, a read, the starved mode, a dispatch)
   * - Slot protocol: no ring pressure closes
     - Deadlock
     - 6 steps (4 groups, a read and a dispatch)
   * - Slot protocol: 2-bit ring pointers
     - Allocation takes a slot still in the ring
     - 3 groups

Testbench cases
---------------

Each counterexample above is a testbench case. Sizes are given for the full
block (256 slots, groups of four quads at any lane count).

**Full ring.** Set ``IDLE_TIMEOUT`` to 0 and hold ``disp_ready`` low. Send
groups of new positions until the ring holds 255 slots (``STATUS`` bits 8:0),
then a group with one valid quad, then another group with one valid quad.
Expected: the first of the two is taken and ``STATUS`` shows 256 slots, the
second waits (``STATUS`` bit 25). After ``disp_ready`` rises, every quad is
dispatched exactly once and in stream order.

**Merge queued behind an allocation.** Group 1 allocates slots 0 to 3 with
partial coverage at four positions (slot 0 closes at once because the ring
was empty). Group 2 has, in lane 0, a quad of the next primitive at the
position of slot 1 with disjoint coverage, the same key and overlapping
depth, and in lanes 1 to 3 quads at new positions that allocate slots 4
to 6. Slot 5 is in the macro pair of slot 1, so the merge waits in the
queue, and R0 can read slot 1 in the next cycle. Run it twice: with bubbles
after group 2, where the drain and the read can fall on one edge, and with
every lane of the following groups allocating at new positions, so that the
queue gets no free port. Expected in both runs:
slot 1 is dispatched once, with ``merged`` set, the OR of both coverages and
``second`` equal to the second quad's coverage, and after slot 0 and before
slot 2. In the second run the merge stage does not wait (``RING_STALLS``
does not count).

**Queued merge and a reused slot.** Start as in the case above, with every
lane allocating at new positions and a new primitive in every group, and
``disp_ready`` high, so that slots close by age and retire. Go on until
slot 1 has been allocated again, then send one bubble so that the queues get
a free port. Expected: the new record of slot 1 holds only the coverage of
its own quads, and ``merged`` is set only if one of them merged.

**Fewer free slots than lanes.** Set ``IDLE_TIMEOUT`` to 0. Leave a partial
quad open at the ring head, then fill the ring with quads of new positions
and the same primitive while ``disp_ready`` is low, until fewer slots are
free than the next group has valid lanes. Raise ``disp_ready``. Expected:
the group waits, the open head slots close, retire and free the ring, and the
group passes. No cycle count is needed, only that every quad is dispatched.

**Group held in S3 behind a write.** Keep an older slot open in the ring so
that A's slot does not close at allocation. Send quad A at position p, then a
group with a quad of the next primitive at another position, then an empty
group, then quad B at p of the next primitive with coverage disjoint from
A's, in consecutive cycles. B then reads the scoreboard on the edge of A's
write. Hold S3 for one cycle while B is in it, for example with the ring
full. Expected: B merges into A's slot, and one record with ``merged`` set
and the OR of both coverages is dispatched.
