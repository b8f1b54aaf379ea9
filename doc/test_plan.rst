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

The 1.0 GHz grade runs the same bench from ``design_fast.json``, whose only
differences are the core clock's period (1.000 ns, which the sign-off
command passes as ``+period_ns``) and the functional constraints; its bench,
coverage and mutants run under ``signoff/fmu_fast.toml`` in the same way.

Every run prints its progress, ends with ``BENCH PASS`` or
``BENCH FAIL``, and stops itself after 120,000 cycles or 4,000 cycles
without progress. It keeps the last 131,072 cycles of history, since the
idle-limit case waits 65,575 cycles. The whole set took 5.2 s of
simulation in Verilator in run r46 (``rtl_simulation_s``). The bench also runs in the simulator named in
``tools/README.rst``.

The sign-off command allows a bench twelve runs, and the bench has twelve.
The other cases therefore follow nine of the runs through ``+then``, once
that run has passed its own final checks. ``+then`` takes a comma-separated
list, which runs in order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Cases that follow it
   * - ``random``, seed 1
     - ``route_forwarding``
   * - ``bank``
     - ``route_idle_limit``
   * - ``wrap``
     - ``route_row_validity``
   * - ``overdraw``
     - ``slot_held_step``, ``slot_head_open``, ``slot_head_pressure``,
       ``slot_pressure_edge``, ``route_held_read``
   * - ``tile_end``
     - ``slot_held_tile_end``, ``slot_two_past``, ``slot_single``,
       ``route_folded_ends``
   * - ``collide``
     - ``write_queue``
   * - ``timeout``
     - ``flush``
   * - ``axi``
     - ``dispatch_held``, ``route_strobes``

``+test=flush`` and ``+test=dispatch_held`` start those cases alone. The
slot cases start at primitive 0x600000 and the route cases at 0x610000 and
above, so that the primitive does not go back from one case to the next.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run to start (table below).
   * - ``+then=NAMES``
     - Cases to start after the run's own final checks, in the order
       given (sections Flush, Write queues, Dispatch held, Slot closing
       cases, and Route, data path and register cases).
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
     - Triangle strips in 2x2 stamps with dispatch always ready, then six
       full-screen triangles back to back (section Figures). Prints the
       throughput figure and the end of the strips.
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
   * - ``power_up``
     - The power-up alone, with the ports checked from the first cycles of
       the reset and every register read after it. Not a sign-off run:
       ``make power-up-starts`` runs it from random start states (section
       Power-up from random start states).

Figures
-------

``FIGURE quads_per_lane_cycle`` is the lower of two throughputs, each the
number of valid quads divided by ``LANES`` times the cycles over a stretch
of groups in which every port lane is valid. The first stretch is the
longest one among the strips. The second is six full-screen triangles:
primitives that each cover every quad position of both tile slots once, in
128 aligned 2x2 stamps row by row, every quad with one sample (a different
one for each primitive) and one depth under one key, 768 groups in all.
Each primitive holds twice as many quads as the ring, so the stretch runs on
the ring-head rule alone. Each group counts against the cycles since the
handshake before it, and the first two groups of a stretch are left out
because the intake skid buffer can take the second one a cycle early. The
bench fails the run when either stretch is below 1.0, and when the strips'
stretch holds no merge or no allocation. The full-screen triangles cannot
merge, since the ring-head rule closes every slot before the next primitive
reaches its position.

``FIGURE workload_strips_end_ns`` is the time at which the strips have
drained. The sign-off's power is taken over the workload run up to it
(``[power]`` in the level's configuration), so the full-screen triangles
are not in the power figure.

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

AXI4-Lite resets of version 2.2
-------------------------------

In version 2.2 the AXI4-Lite side takes ``axi_aresetn`` at its own
``clk_axi`` edges, and every ready and valid output comes from a ``clk_axi``
flip-flop. While ``rst_n`` holds ``clk_axi`` stopped, a core-clock
synchronizer takes the port and leaves a pending reset for the first
``clk_axi`` edge after release (E+3). The cases below follow the reset run
(``+test=reset +start=together +verilator+rand+reset+2``) through ``+then``
and live in ``tb/fmu_tb_resets.svh``. You can also run any of them alone
with ``+test=NAME``. Together they add about 0.1 s to the run.

In the tables, L is the core edge at which ``rst_n`` is first sampled low
and E the edge at which it is first sampled high again (Fragment merging
unit interface, section Resets).

Reset placed on a handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench places these resets from the cycle that follows a ``clk_axi``
edge, once the ports show that a handshake on the chosen channel will fall
on the next ``clk_axi`` edge (H). With ``axi_aresetn`` alone the port falls
in that cycle, so H is the first ``clk_axi`` edge that samples it low. For
the other phase ``rst_n`` is first sampled low at the edge before H and
``axi_aresetn`` at H itself, so H is also the last ``clk_axi`` edge before
the clock stops. The bench fails the case if the handshake did not fall on
H.

New cases
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 32 36 16

   * - Case
     - What it drives
     - What it checks (interface section)
     - Run
   * - ``resets_edge``
     - A handshake on H in each channel (write address and data, write
       response, read address, read data), in both phases, and in mid-period
       a ``SNAPSHOT`` copy and clear and a flush write on H.
     - The transfer is abandoned, no response follows, the registers read
       their reset values, the snapshot is neither copied nor cleared and
       the open slot stays open. The first read after release returns the
       reset value (Resets, Where requests meet).
     - ``reset``
   * - ``resets_core_edge``
     - ``rst_n`` alone, first sampled low one core edge before a handshake
       (which then falls on the last ``clk_axi`` edge L+1) or at the
       handshake's own edge (the next step falls on L+2), in each channel.
     - The outputs are low after the last ``clk_axi`` edge, the transfer
       ends after the reset with its own response and data, and the first
       read after release returns the written value (Resets).
     - ``reset``
   * - ``resets_inside``
     - ``axi_aresetn`` low at exactly two consecutive edges with ``rst_n``
       low: L+3, L+4, L+6 and L+7 of a 9-cycle ``rst_n``, L and L+2 of a
       4-cycle ``rst_n`` (its minimum), and L+2 or L+3 of a 26-cycle
       ``rst_n`` so that the port is released 20 cycles before ``rst_n``.
       Both ``clk_axi`` phases at L, configuration written before, a write
       response waiting in some.
     - Registers at reset values, the waiting response abandoned with no
       stray response, outputs low until after E+5, and the first read after
       release correct (Resets).
     - ``reset``
   * - ``resets_late``
     - ``axi_aresetn`` from E-1 or E to E+3, so that at most one edge with
       ``rst_n`` low samples it. Then a pulse from E-1 to E+1.
     - The first two are taken at E+3: registers at reset values, outputs
       low until after E+7, first read correct. The last has no defined
       effect, and no outcome of it is checked (Resets).
     - ``reset``
   * - ``resets_minimum``
     - ``axi_aresetn`` for one ``clk_axi`` period with a write response
       waiting, and for one period from E+4, the first cycle in which it may
       change once ``clk_axi`` runs again.
     - The waiting ``bvalid`` stays high up to the first ``clk_axi`` edge
       that samples the reset, the response is abandoned, registers at reset
       values, first read correct (Resets).
     - ``reset``

Power-up with ``axi_aresetn`` released before ``rst_n`` from a random start
is the existing power-up of the ``axi`` run (``+start=axi``, released 20
cycles earlier) and of the reset run (``+start=together``, released two
edges earlier). Both release the port at the same core-edge parity. The
other parity is covered only from a known state, by the 26-cycle case of
``resets_inside``.

Changed checks and cases
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check or case
     - Rule that changed
   * - AXI4-Lite ready and valid low while the reset holds
     - The outputs close at the first ``clk_axi`` edge that samples
       ``axi_aresetn`` low, not at the core edge after it falls, and at the
       ``clk_axi`` edge that follows an edge with ``rst_n`` sampled low (L+1
       or L+2), not at L+2. They open after two ``clk_axi`` edges that sample
       both resets released, as before.
   * - AXI4-Lite master
     - The master takes ``axi_aresetn`` at the same ``clk_axi`` edge as the
       slave, or at once while ``clk_axi`` is stopped. Until then it drives
       the transfers that it has started and starts no new one. A handshake
       on that edge is abandoned: no register copy is updated, no response
       is recorded, and no flush or snapshot is placed.
   * - Register copy of the bench
     - Reset values apply from the ``clk_axi`` edge that samples
       ``axi_aresetn`` low, or while ``rst_n`` holds the logic.
   * - ``axi_aresetn`` changes only after a ``clk_axi`` edge (bench fault)
     - From the edge at which ``rst_n`` is first sampled low to E+3 the port
       may change at any core edge.

No existing case changed. The flush case with ``axi_aresetn`` two cycles
after the write's valid rises still expects no flush, now because the
handshake falls on the first ``clk_axi`` edge that samples the reset.

Failing evidence
~~~~~~~~~~~~~~~~

Each case was run alone against the RTL of version 2.1 and against copies
of the current RTL with one change each.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Case
     - RTL or mutant
     - Message
   * - ``resets_edge``
     - Version 2.1
     - ``bench fault: axi_aresetn in mid-period on a write address and data
       handshake: reset taken at 32 with handshakes 00000, planned at 32 with
       11000``
   * - ``resets_edge``
     - ``axi_reset`` from the pending reset alone
     - ``bvalid without an accepted write``
   * - ``resets_core_edge``
     - Version 2.1
     - ``AXI4-Lite ready or valid high while its reset holds: awready 0
       wready 0 bvalid 1 arready 0 rvalid 0``
   * - ``resets_core_edge``
     - Outputs closed from the second stage of ``rst_n``
     - As above
   * - ``resets_core_edge``
     - Release count starting at one
     - As above
   * - ``resets_inside``
     - Version 2.1
     - As above
   * - ``resets_inside``
     - Pending reset cleared at the first core edge out of the reset window
       instead of a ``clk_axi`` edge
     - ``read of 004 returned 00001357, expected 00000000``
   * - ``resets_inside``
     - Outputs closed from the second stage of ``rst_n``
     - ``AXI4-Lite ready or valid high while its reset holds``
   * - ``resets_late``
     - ``axi_reset`` from the pending reset alone
     - ``read of 004 returned 00001357, expected 00000000``
   * - ``resets_minimum``
     - Version 2.1
     - ``bvalid dropped before bready``
   * - ``resets_minimum``
     - ``axi_reset`` from the pending reset alone
     - ``bvalid without an accepted write``

``resets_late`` passes on version 2.1, whose rule for a port still low at
E+3 was the same.

A mutant that narrows the synchronizer window to the second stage of
``rst_n`` passes every case. Under the stimulus that the specification
allows it cannot be seen at the ports: a pulse that meets either condition
leaves the synchronizer low in cycles where both stages are set, so any
of the first stage, the second stage or both set the pending reset at the
same edge. Release-count mutants that only open the outputs earlier after
``axi_aresetn`` are not seen either, because a master may not raise valid
before the first ``clk_axi`` edge that samples the port high. Early opening
after ``rst_n`` is caught through a waiting response.

Power-up from random start states
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three checks look at the AXI4-Lite outputs at power-up, where the block
reset can stop ``clk_axi`` before any of its edges has closed them.

``make power-up-starts`` (scripts/power_up_starts.sh) runs the bench's
``power_up`` run in each of the four power-up kinds from 64 random start
states of every flip-flop, latch and memory of the block, with the kit's
clock gate, 256 runs in about 20 s. Each must pass the bench's port checks,
among them that every AXI4-Lite ready and valid output is low from the
first cycles of the reset until two ``clk_axi`` edges after release, and
the register reads after it.

``make reset-xcheck`` simulates in four states with a clock gate model of
the project's (scripts/reset_xcheck_icg.sv): a latch that holds an unknown
value passes no edge, so a flip-flop behind a gate whose enable has never
been known stays unknown. With the kit's model an unknown enable gave the
gated clock an edge from 0 to unknown, which the ``clk_axi`` flip-flops took
as a rising edge and reset on, so the check could not see this case.

The bench checks at the ports that the AXI4-Lite ready and valid outputs
change only at ``clk_axi`` edges once the power-up reset has closed them,
and that an AXI4-Lite output which changes at another core edge has no
``clk_axi`` edge at the next one. This backs the multicycle exception of the
flip-flop that closes the outputs through the block reset (the functional
constraints of both grades). ``make reset-window-proof`` also proves at
``fmu_reset`` that the flip-flop opens only at a core edge that ends a
cycle with ``axi_phase`` high and the second reset stage clear, and closes
only behind that stage; with the flip-flop opened by the reset alone its
first assertion fails.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - On the RTL of version 3.0
   * - ``make power-up-starts``
     - 24 of 256 runs fail, in every kind from starts 13, 22, 37, 46, 56
       and 60 (from start 13, ``arready`` high at cycles 2 to 6 of the reset).
       Its bad input, the closing flip-flop held open
       (tests/cases/outputs_open_held.sed), fails 4 of 64 in ``make
       test-own-checks``.
   * - ``make reset-xcheck``
     - Fails: every AXI4-Lite output unknown after edges 3 to 7, inside the
       reset and until the first ``clk_axi`` edge after release.
   * - Workload, full-screen triangles
     - 0.687 quads per lane and cycle; from the 70th group on a group is
       taken every 3 cycles.
   * - ``slot_head_pressure``
     - 237 slots left after each lap, where 233 are expected.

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

Slot closing cases
------------------

The slot table closes slots by rules that the record comparison alone does
not pin down, because the bench accepts a close by ring pressure, by the
time-out or by an empty ring wherever one could have acted. Seven directed
cases therefore check the closing rules and the merge-stage hold exactly.
They follow the ``overdraw`` and ``tile_end`` runs (section Running the
bench).

Each case sets ``merge_enable`` to 1 and ``DEPTH_TOL`` and ``IDLE_TIMEOUT``
to 0, so that no timing rule closes a slot unless the case makes it. Its
primitive IDs continue from those of the case before it in the run, so
they never go back. Together the seven cases add about 13,400 core cycles
(about 0.5 s in Verilator).

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Case
     - What it drives
     - What it checks
   * - ``slot_two_past``
     - 256 laps of five slots, so that the open slot takes every slot
       number. A full quad and a partial owner of primitive ``p``, then one
       run with a full quad of ``p + 1`` and one of ``p + 2``, then a quad
       of ``p + 2`` at the owner's position with disjoint coverage and the
       same key.
     - The owner closes when the run two primitives on reaches the merge
       stage, so the last quad splits and the owner's record is not
       merged (section Slot closing, and rule 4 of section Merging).
   * - ``slot_head_open``
     - 256 laps of five slots. A full quad and four partial slots of one
       primitive. Once the full quad has left, the four wait at the ring
       head, with the ring almost empty, for 10 cycles. Then the next
       primitive arrives at the four positions.
     - All four merge. A slot at the ring head closes only while fewer
       than 16 slots are free or the run does not fit (section Slot
       closing). Every slot number waits at each of the four places at
       the head.
   * - ``slot_head_pressure``
     - Eight walks, one for each residue modulo 8 of the first open slot.
       The ring is filled with 233 partial slots of one primitive. Then 32
       laps of two groups of four more partial quads follow, and ``STATUS``
       is read after each lap.
     - Each lap brings the ring to 241 slots, so exactly the eight slots at
       the head close and leave, and ``STATUS`` shows 233 slots again
       (section Slot closing). Over the eight walks every slot number is
       closed at each of the eight places at the head.
   * - ``slot_pressure_edge``
     - A full quad that meets the empty ring, then 240 partial quads of
       the same primitive, so that exactly 16 slots are free. ``STATUS``
       is read 16 cycles after the intake is done. Then the next primitive
       arrives at the positions of the eight slots at the ring head, with
       disjoint coverage and the same key.
     - ``STATUS`` shows all 240 slots, and all eight merge: with 16 slots
       free the head slots stay open (section Slot closing). With
       ``slot_head_pressure``, which shows them closing with 15 free, it
       pins the pressure level from both sides. About 370 core cycles.
   * - ``slot_single``
     - 256 laps of three slots. Two full quads of primitive ``p``, a run
       holding only a partial quad of ``p``, then a quad of ``p + 1`` at
       its position with disjoint coverage.
     - The lone slot holds ``p``, one below the quad, so the quad merges
       (rules 3 and 4 of section Merging).
   * - ``slot_held_step``
     - Dispatch stopped and the ring filled to 255 slots of one primitive,
       with one partial slot in every group of 16 slot numbers, placed far
       from the ring head. A run of two quads of the next primitive, which
       merge into two of them, then waits at the merge stage. One beat is
       let out, and quads of the next primitive follow at the other open
       positions.
     - ``STATUS`` bit 25 is high while the run waits. All 16 open slots
       merge. A run that waits at the merge stage does nothing until it
       passes, so the slots it finds are still one primitive below it.
   * - ``slot_held_tile_end``
     - Dispatch stopped, the ring filled to 254 slots from tile slot 1 and
       an owner of tile slot 0 opened last. Three groups follow back to
       back: two full quads, which wait at the merge stage; a tile end of
       tile slot 0 alone in lane 0, with a quad of the next primitive at
       the owner's position in lane 2; a plain quad. One beat is let out.
     - The owner is dispatched unmerged, closed by the tile end, and the
       quad after the tile end splits. The tile ends of a set without a
       valid quad take effect before the next run's first lane, however
       long the run ahead waits (sections Group intake and Slot closing).

Route, data path and register cases
-----------------------------------

These cases follow six of the runs through ``+then``, after that run's own
final checks. Each one is written from the interface specification (Fragment
merging unit interface) and names in its comments the rule that it checks.
Every record that they produce is also compared with the reference model, as
in every other case. Together they add about 71,000 core cycles, of which
65,600 are the idle wait of ``route_idle_limit``.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Case
     - What it drives
     - What it checks
   * - ``route_folded_ends``
     - For each tile slot and each port lane, a group whose only entry in
       that lane's set is a tile end, once with no valid quad in the group
       and once with a full quad in the other set. Before it, an open slot
       in each tile slot. After it, the next primitive at both positions
       with disjoint coverage.
     - The slot of the ended tile slot is closed and the next quad splits.
       The slot of the other tile slot merges. Rule: section Group intake
       (tile ends of a set without a valid quad) and the tile-end rule of
       section Slot closing.
   * - ``route_row_validity``
     - For each of the 32 rows of both tile slots, a full quad in another
       row, then 16 partial quads of one primitive across the row, left to
       right and then right to left, then the next primitive over the whole
       row.
     - Every quad of the first primitive merges. Each entry sees
       allocations at other positions of its row between its own
       allocation and its merge, which must leave it written. Rule:
       section Merging, rule 2.
   * - ``route_forwarding``
     - For each bank, each coverage bit and a distance of 1 to 4 runs, a
       quad that covers only that bit, single-run groups on other banks in
       between, and the next primitive at the same position, covering that
       bit and one other.
     - The later quad splits, whether it reads the write from the run
       ahead, from any place of the write history or from the bank. Rule:
       section Merging, rule 5, and section Where requests meet (two groups
       in a row on one position).
   * - ``route_held_read``
     - Dispatch stopped and the ring filled to 254 slots. An owner at the
       largest depth, then a group whose first run of two full quads cannot
       fit in the ring and whose second run holds a quad of the next
       primitive in port lane 2, and in a second trial in lane 3. One beat
       is then let out.
     - ``STATUS`` shows the merge stage waiting with 255 slots, and no wait
       after the beat. The quad behind the waiting run merges with the
       entry that it read before the wait. Rule: section Where requests
       meet (two groups in a row on one position, however long either
       group waits).
   * - ``route_strobes``
     - ``CTRL``, ``DEPTH_TOL`` and ``IDLE_TIMEOUT``, each written with all
       16 ``wstrb`` patterns over all zeros and over all ones, with random
       data (``CTRL`` bit 1 kept low), and read back after each write.
     - Only the strobed bytes change (96 reads). Rule: section Registers,
       ``wstrb`` selects bytes of writable registers.
   * - ``route_idle_limit``
     - An open slot behind a full quad, with ``IDLE_TIMEOUT`` at 0, then
       65,575 idle cycles, then ``IDLE_TIMEOUT`` written with 0xFFFF.
     - No record during the wait. The slot is dispatched exactly 6 cycles
       after the cycle W that ends on the write's edge, because it closes in
       W+1. Rule: section Slot closing, the idle time-out rule, and section
       Where requests meet (the time-out compares its count with
       ``IDLE_TIMEOUT`` in every core cycle). The case is skipped once its
       run has failed, so that a failing run does not spend the wait.

Both branches that no run reached in version 2.0 are now reached. The else
of the upper byte strobe of ``IDLE_TIMEOUT`` is taken by ``route_strobes``,
and the idle count held at its limit by ``route_idle_limit``. Coverage is 100% of
lines (945 of 945) and 100% of branches (308 of 308) in run r33.

Mutants
-------

The sign-off command draws its mutants from the RTL text alone, so the
default draw is the same in every run of this RTL, and ``--seed N`` gives
another draw. Run the function checks and a further draw with::

   signoff run signoff/fmu.toml --only lock,design,bench,coverage,mutants --out OUT_FOLDER
   signoff run signoff/fmu.toml --only mutants --seed 1 --out OUT_FOLDER -j 4

Results of run r33, on the RTL of version 2.0 and the bench of version
2.1 (the first command without ``mutants``, then each draw with the
second command):

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Check
     - Result
   * - Design
     - pass, 14 of 14 items, 12 bench runs
   * - Bench, twelve runs
     - pass, about 4.6 s of simulation in all
   * - ``FIGURE quads_per_lane_cycle`` and ``latency_cycles``
     - 1.000 and 9
   * - Coverage, lines and branches
     - 100% (945 of 945), 100% (308 of 308)
   * - Mutants, default draw, all and control (limits 26 of 30, 14 of 20)
     - 29 of 30 (3 more proved equivalent), 19 of 20 (1 more)
   * - Mutants, ``--seed 1``
     - 30 of 30 (1 more), 20 of 20
   * - Mutants, ``--seed 2``
     - 29 of 30 (1 more), 20 of 20 (2 more)
   * - Mutants, ``--seed 3``
     - 28 of 30 (2 more), 20 of 20 (2 more)
   * - Mutants, ``--seed 4``
     - 29 of 30 (2 more), 20 of 20
   * - Mutants, ``--seed 5``
     - 29 of 30, 20 of 20 (2 more)
   * - Mutants, ``--seed 6``
     - 27 of 30 (3 more), 20 of 20 (2 more)
   * - Mutants, ``--seed 7``
     - 30 of 30 (1 more), 19 of 20 (1 more)

"More" counts the mutants that the sign-off's own proof found to change no
output, which it replaces in the draw. Every draw catches at least as many
as on the bench of version 2.0 (run r31), and no draw has a survivor that
the bench of version 2.0 did not also leave. Section Survivors of the eight
draws says what decided each.

Flush and dispatch-held mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every mutant of the flush logic and of ``STATUS`` bit 27 in the default,
``--seed 1`` and ``--seed 7`` draws is caught. The last column names the
run that failed in the reports of run r25, on the bench of version 2.0.
The ``--seed 3`` draw holds a flush mutant that no run catches (mutant 17),
which section Survivors of the eight draws lists.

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

The pressure level
~~~~~~~~~~~~~~~~~~

The slot table raises its pressure flag (``ring_low`` in
``fmu_slot_table.sv``) while more than 240 slots are in the ring, that is
while fewer than 16 are free. A copy of the RTL whose flag rises at more
than 239 passed all twelve runs of the bench before ``slot_pressure_edge``
was written: the pressure walk goes from 233 to 241 slots in each lap, and
a head closed at 240 slots ends the lap at the same 233. The case fills the
ring to exactly 240 slots and requires them to stay.

In run r46 the bench was built in Verilator with the sign-off command's
options on copies of the RTL with one change each at the two levels of the
slot table, and all twelve runs were run with ``+verilator+seed+1``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Runs that fail, and the first error
   * - None
     - none; all twelve pass
   * - ``ring_low`` at more than 239 slots
     - ``overdraw``, in ``slot_pressure_edge``: ``ring holds 232 slots,
       expected all 240 open slots to stay with 16 free``; the eight head
       records then leave unmerged. The bench before the case passes all
       twelve runs.
   * - ``ring_low`` at more than 241 slots
     - ``overdraw``, in ``slot_head_pressure``: ``ring holds 241 slots
       after 8 more reached 241``
   * - ``ring_short`` at more than 255 (slots plus the run's valid lanes)
     - ``overdraw``, in ``route_held_read``: ``merge stage still waiting
       after one beat``
   * - ``ring_short`` at more than 257
     - ``overdraw``, ``tile_end``, ``collide`` and ``timeout``; the first
       in ``overdraw``: ``STATUS occupancy 257`` with a run of two waiting
       at 255 slots

Survivors of the eight draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the bench of version 2.0, the eight draws (default, ``--seed 1`` to
``--seed 7``) left 26 survivors (runs r25 and r31). Each is decided below:
caught by a case of version 2.1 (run r33 names the failing run), proved to
change no output (run r32), or listed with its argument and what was run.
Places and lanes that the reports do not give were read from the mutated
netlist of each draw (the nets that the mutant's select bit gates).

.. list-table::
   :header-rows: 1
   :widths: 11 39 25 25

   * - Draw, mutant
     - Place and change
     - Decided by
     - Result
   * - default, 23
     - ``fmu_merge.sv`` line 255, entry 322 held valid in the next value
       of group 20
     - Merge-stage miter (section Proofs of the surviving mutants)
     - proved equal (r32)
   * - default, 106
     - ``fmu_merge.sv`` line 264, the tile end of tile slot 1 no longer
       loads validity group 19 (entries 304 to 319)
     - Merge-stage miter
     - proved equal (r32)
   * - 2, 5 and 6, 17
     - ``fmu_pq_ram.sv`` line 14, write clock of the pending-buffer macro
       of pair 3, side 1 inverted
     - Argument A
     - survives
   * - 2, 6
     - ``fmu_readback.sv`` line 107, bit 9 of the upper depth of the entry
       that internal lane 1 keeps for a run held in the read stage inverted
     - ``route_held_read``
     - caught by ``overdraw``
   * - 3, 0
     - ``fmu_merge.sv`` line 255, entry 504 (tile slot 1, row 15, column 8)
       cleared whenever its group loads
     - ``route_row_validity``
     - caught by ``wrap``
   * - 3, 8
     - ``fmu_pq_bank.sv`` line 220, a drained entry of the write queue of
       pair 3, side 1 keeps its live flag
     - Argument B
     - survives
   * - 3, 17
     - ``fmu.sv`` line 122, ``~axi_hold`` stuck at 1 in ``flush_take``
       (line 121 in version 2.1)
     - Argument C, flush miter undecided (r32 on version 2.1, r36 on
       version 2.2)
     - survives
   * - 3, 96
     - ``fmu_merge.sv`` line 255, ``tile_close[1]`` stuck at 1 for entry
       507, with the effect of 3, 0
     - ``route_row_validity``
     - caught by ``wrap``
   * - 4, 22
     - ``fmu_route.sv`` line 89, a tile end of tile slot 1 in port lane 3
       of a set without a valid quad no longer sets its flag
     - ``route_folded_ends``
     - caught by ``tile_end``
   * - 4, 24
     - ``fmu_slot_table.sv`` line 171, slot 163 closes whenever it is open
       at the ring head
     - ``slot_head_open``
     - caught by ``overdraw``
   * - 4, 26
     - Line 171, slot 249 closes whenever the ring head is at 248
     - ``slot_head_open``
     - caught by ``overdraw``
   * - 4, 30
     - ``fmu_route.sv`` line 162, port lane 2 taken as bank 0 when the
       read address of bank 0 is chosen
     - Argument D, route miter undecided (r32)
     - survives
   * - 4, 102
     - ``fmu_slot_table.sv`` line 234, ``window[133]`` stuck at 0 in the
       load of the behind flags of slots 128 to 143
     - ``slot_single``
     - caught by ``tile_end``
   * - 5, 4
     - ``fmu_route.sv`` line 162, the read enable of one bank stuck at 1
       after the terms of port lanes 0 and 1
     - Argument D, route miter undecided (r32)
     - survives
   * - 5, 17
     - ``fmu_config.sv`` line 34, ``DEPTH_TOL`` bit 12 set by a write with
       ``wstrb[1]`` low
     - ``route_strobes``
     - caught by ``axi``
   * - 5, 97 and 6, 98
     - ``fmu_slot_table.sv`` line 211, ``age_step == 2'd2`` stuck at 0 for
       slots 70 and 57
     - ``slot_two_past``
     - caught by ``tile_end``
   * - 5, 103
     - Line 234, the behind flags of slots 192 to 207 load while a run
       waits at the merge stage
     - ``slot_held_step``
     - caught by ``overdraw``
   * - 6, 1
     - ``fmu_route.sv`` line 185, reset value of the route stage's tile
       end flags 2'b10 instead of 0
     - Argument E, route miter undecided (r32)
     - survives
   * - 6, 2
     - ``fmu_merge.sv`` line 255, entry 507 held valid in the next value
       of group 31
     - Merge-stage miter
     - proved equal (r32)
   * - 6, 14
     - ``fmu_update.sv`` line 51, bit 11 of the coverage of the second
       history write for bank 2 held at 0
     - ``route_forwarding``
     - caught by ``random`` seed 1
   * - 7, 21
     - ``fmu_slot_table.sv`` line 211, ``age_step == 2'd2`` compares with 3
       for slot 13
     - ``slot_two_past``
     - caught by ``tile_end``
   * - 7, 29
     - Line 171, the head close of slot 5 stuck at 0 at places 1 and 0
     - ``slot_head_pressure``
     - caught by ``overdraw``
   * - 7, 96
     - Line 140, lane 0 steers its close into word 0 of ``rotated_close``
       in every cycle
     - Slot table equivalence
     - proved equal (r32)
   * - 7, 103
     - ``fmu_readback.sv`` line 71, ``read_end_before`` loads while the
       merge stage waits
     - ``slot_held_tile_end``
     - caught by ``tile_end``

Arguments for the survivors without a proof
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

These readings come from the RTL. No proof decided them, and each mutant
stays a survivor.

A. Write clock of one pending-buffer macro inverted (``--seed 2`` 5,
``--seed 6`` 17). In the simulation the macro then writes on the falling
edge inside the cycle, with the address, data and mask of that cycle,
which come from flip-flops only, so every write lands half a cycle early
and in the same order. The contents differ only for a read of the same
word on the rising edge that ends that cycle. A word holds one slot, and a
slot is read once, after its close, which retirement sees only after the
write of its allocation or direct merge. The one write that can meet the
read is the drain of a queued merge into that slot. Then the read also
claims the queue entry, and the read word is ORed with the merge bits,
which the early write has already set. The record is the same. A proof
needs the ring invariant that a slot's allocation never meets a read of
its word, which the sign-off's unconstrained proof does not have. No
formal run was made for it.

B. Live flag of a drained queue entry left set (``--seed 3`` 8). The stale
entry holds the word and coverage of a merge that is already written in
the macro. Only a read of its own slot can claim it, because a word holds
one slot, and that read happens once, after the merge. The claim ORs bits
that the word already holds, and then clears the flag. When the write
pointer comes back to the entry, a new merge sets the flag anyway, and the
queue's head flag is read only for entries queued since. No record or
register changes. A proof needs the same ring invariant as A. No formal
run was made for it.

C. ``flush_take`` without ``~axi_hold`` (``--seed 3`` 17). In version 2.2
``axi_hold`` is a core flip-flop that is set while either stage of the block
reset is set and cleared at the first ``clk_axi`` edge after it. The term
therefore differs only in a cycle with ``flush_request`` high, ``axi_phase``
low and ``axi_hold`` high, and ``axi_hold`` meets a low ``axi_phase`` only
while ``rst`` is set or in the first cycle after it. In a cycle of ``rst``
the slot table clears the waiting flush in both designs, so the only flush
that the mutant adds is taken in that first cycle. It waits for one cycle,
in which no slot is open, the read and merge stages hold no quad and the
merge stage passes, so it closes nothing and is cleared. The one port that
it could reach is ``STATUS`` bit 26 through ``pipe_empty``, and no read is
taken on the ``clk_axi`` edge at the end of that cycle. The read ready flop
was closed at the last ``clk_axi`` edge before the clock stopped, because
the first stage of the block reset was already set there, or else a pending
AXI4-Lite reset clears the read on that edge. The mask no longer depends on
``axi_aresetn``, so the rule of section Registers on when ``axi_aresetn``
changes is not needed. The argument does rely on the minimum length of
``rst_n``. After a pulse of one core edge the first stage of the reset is
clear again at the last ``clk_axi`` edge, a read of ``STATUS`` is accepted
on the next edge and shows the extra flush (see the controls below).

In version 2.1 ``axi_hold`` was also set from ``axi_aresetn``, and the
argument rested on the rule of section Registers on when that port
changes. The miter of version 2.1 is described below with the other route
stage proofs (run r32).

D. Extra scoreboard reads (``--seed 4`` 30 and ``--seed 5`` 4). Both
mutants only add a read of a bank that no valid lane of the run uses, at
the address of another lane. A lane's entry comes from its own bank, which
its run has enabled at the right address, and a held run keeps the words
read on its own edge. The words of the extra reads reach the merge stage
only in lanes without a valid quad, whose entries decide nothing. The
extra reads change power, not function. The sign-off sets such reads aside
only for macros with a kit's pin names, and these macros are the project's
own model. The miters were undecided at 1,200 s (run r32).

E. Reset value of ``route_end_before`` set to 2'b10 (``--seed 6`` 1). The
flag reaches the merge stage in the second cycle after the reset leaves
the logic, as a tile end of tile slot 1. Then the reset has cleared every
validity bit and every open flag, no run can be at the merge stage, and a
tile end only clears validity bits and closes open slots, so both designs
hold the same state from the third edge on. The miter was undecided at
1,200 s by induction and with PDR stopped at 315 s (run r32).

Proofs of the surviving mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge stage keeps one validity bit for each of the 512 scoreboard
entries (``entry_valid`` in ``fmu_merge``), and the slot table keeps an open
flag and a 9-bit position for each of the 256 pending slots (``open`` and
``slot_position`` in ``fmu_slot_table``). Mutants 23 and 106 of the default
draw, mutant 2 of the ``--seed 6`` draw, and mutant 32 of release 1.2
applied to this RTL, only leave validity bits set that the RTL clears. The argument above says that such a
bit changes no decision as long as every open slot has the validity bit of
its own position set. The equivalence checks left the three mutants
undecided (on the RTL of version 2.0 too, run r32), so they are decided
here by property proofs by induction with
the open formal tools (SymbiYosys, Yosys with its SystemVerilog front end,
and Yices through ``yosys-smtbmc``).

What is proved
^^^^^^^^^^^^^^

The proofs work on ``fmu_pipe``. The rest of the block is the same in the
original and in the mutants. Note that it does more than consume the
pipeline's outputs: it drives ``ring_head``, ``retire_busy``,
``queue_nearly_full`` and ``flush_take`` back into the pipeline. These
inputs are left free, so the proofs hold for any retirement, pending buffer
and flush request, which is stronger than the block needs but also loses
the ring accounting of the retirement (see below).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Name
     - Property
   * - Invariant
     - After the first reset, every open slot ``s`` whose position is not
       0 has ``entry_valid[slot_position[s]]`` set.
   * - Lane form
     - After the first reset, for each lane ``i``, when ``owner_open[i]``
       is set, ``owner_position[i]`` equals ``position[i]`` and the position
       is not 0, ``entry_valid[position[i]]`` is set. This is the form in
       which the merge stage reads the invariant.
   * - Mutant miter
     - Fed the same inputs, the mutated merge stage gives the same outputs
       as the original in every cycle. Its ``merge_prim`` equals the
       original's, its validity bits equal the original's outside the
       entries that the mutation touches, and inside them they are a
       superset of the original's.

The invariant as the argument states it, without the exemption of position
0, is not inductive at this cut and is not proved. With a free ring head it
can fail (see "Validity bits held at 1" below). The mutants touch entries
322, 101 and 304 to 319, never entry 0, so the form with the exemption is
all that their miters need.

Harness and cuts
^^^^^^^^^^^^^^^^

You find the harness in ``formal/``. ``validity_invariant.sv`` wraps
``fmu_pipe`` for the invariant, and ``validity_miter.sv`` for the miters.
The following is cut or modelled:

* The four scoreboard banks (``fmu_sb_ram``) are cut at their pins. Their
  instances are removed and ``read_data`` is a free input in every cycle.
  This covers every behaviour of the macro, including a read and a write of
  one address on the same edge, but leaves out every fact about what an
  entry holds (for example that the owner field of an entry names the slot
  allocated there). Neither the invariant nor the miters rely on such a
  fact, because the invariant is about flops of the slot table and the
  merge stage only.
* The clock gates (``ICGx1_ASAP7_75t_R`` behind ``fmu_clock_gate``) are
  modelled as enable flops. The 32 validity groups and the 16 groups of
  open and close flags load only in a cycle in which their gate enable is
  high, and hold their value otherwise. With one clock and ``scan_en`` held
  at 0 this is exact: the gate's latch is transparent while ``clk`` is low
  and closed while it is high, so the gated flops see a rising edge exactly
  when the enable was high before the edge of ``clk``, and enable glitches
  while ``clk`` is high never reach them. The script checks that exactly 64
  flops (96 in the miter) sit behind gates and that every other flop runs on
  ``clk``. Note that the gating matters here: the validity groups load only
  when the stage passes, and mutant 106 works by removing one group's load.
* The inputs of ``fmu_pipe`` other than the resets and ``scan_en`` are free
  in every cycle, including the configuration (``merge_enable``,
  ``depth_tol``, ``idle_timeout``).

The assumptions are these, and no other:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Assumption
   * - ``rst_n``
     - Low in the first three cycles, free afterwards, so resets in
       mid-traffic are covered.
   * - ``rst``, ``intake_reset``
     - Built as in ``fmu_reset``: two flops from ``rst_n``, and
       ``intake_reset`` is the OR of both. The two flops start asserted, so
       ``rst`` is high in cycles 0 to 4.
   * - ``scan_en``
     - Held at 0.
   * - Scoreboard ``read_data``
     - Free. In the miter there is one pipeline and one set of macro pins.
   * - Merge stage state in the miter
     - Both merge stages start from the same power-up state
       (``merge_prim`` and the validity flops), because they model the same
       flops.

Lemmas
^^^^^^

Every lemma is asserted and proved in the runs below. The miter takes the
lane form as an assumption only because the slot runs prove it. The invariant
over all 256 slots did not finish as one induction (900 s with all slots,
1,200 s with 16), so it is proved one slot per run. Each slot's property is
1-inductive together with the merge-stage count below, and the invariant is
the conjunction of the 256 runs. Each run also proves the lane form for the
lanes whose owner is its own slot, so the 256 runs together prove the lane
form for every owner.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Lemma
     - Statement
     - Proved in
   * - Reset sequence
     - From cycle 1 on, a reset has been seen. ``reset_meta`` is high up to
       cycle 3 and ``rst`` up to cycle 4.
     - Every run
   * - Merge stage count
     - ``merge_live_count`` equals the number of valid lanes in
       ``merge_quad``, and ``merge_live`` is set exactly when that number is
       not 0.
     - Every slot run
   * - Slot ``s`` (256 runs)
     - The invariant for slot ``s``.
     - Its own run
   * - Lane form for slot ``s``
     - The lane form for lanes whose ``owner`` is ``s``.
     - The run of slot ``s``

The count lemma came from the first counterexample to induction: with a
count of 0 and two allocating lanes, no slot took a position, and a fresh
slot opened at a stale one.

The miter is built at the merge stage. A stand-in module named
``fmu_merge`` holds the original merge stage and the mutated one, both fed
from the same pipeline. The pipeline takes the original's outputs. The
miter asserts that both stages give the same outputs, and assumes the lane
form in the original (proved by the slot runs). This proves the comparison
of two whole pipelines: if the mutated stage gives the original's outputs
for every sequence of inputs that the original pipeline produces, a
pipeline built with the mutated stage gets the same stage inputs in every
cycle, so its ports, its scoreboard macro pins (``read_enable``,
``read_address``, ``bank_write_enable``, ``history_index[0]``,
``history_entry[0]``) and every flop outside the merge stage equal the
original's. The state inside the stage is compared by the miter itself. A
miter of two whole ``fmu_pipe`` copies was tried first. It found a
counterexample to induction (an unreachable start of the reset sequence)
only after 9 minutes, and its next run was stopped undecided, because the
solver has to rediscover the equality of two copies of the whole
pipeline.

Results of run r32
^^^^^^^^^^^^^^^^^^

All proofs use ``smtbmc`` with Yices. The time is the wall time of each
``sby`` run, including the front end (about 10 s a run). Run r32 took
1,635 s with two runs at a time, and every counted proof gave its expected
result.

.. list-table::
   :header-rows: 1
   :widths: 30 14 8 16 32

   * - Proof
     - Mode
     - Depth
     - Time
     - Result
   * - Invariant and lane form, slots 0 to 255 (256 runs)
     - Induction
     - 1
     - 9.0 s to 14.1 s each, 3,014 s in all
     - PASS, all 256
   * - Miter, mutant 23 (entry 322 held)
     - Induction
     - 1
     - 21.0 s
     - PASS
   * - Miter, mutant 106 (no tile-end load of group 19)
     - Induction
     - 1
     - 21.2 s
     - PASS
   * - Miter, mutant 32 of release 1.2 (entry 101 set by lane 1)
     - Induction
     - 1
     - 19.3 s
     - PASS
   * - Miter, ``--seed 6`` mutant 2 (entry 507 held), run alone with
       ``--only miter_m507`` after the main run
     - Induction
     - 1
     - 26.1 s
     - PASS
   * - Bad input, invariant
     - BMC
     - 14
     - 137.7 s
     - FAIL at step 11, trace
   * - Bad input, miter
     - BMC
     - 14
     - 25.4 s
     - FAIL at step 11, trace
   * - Invariant without the exemption, slot 1 (reported only)
     - Induction
     - 1
     - 12.7 s
     - Undecided, induction fails at depth 1
   * - Miter, all validity bits set (reported only)
     - Induction
     - 1
     - 15.6 s
     - Undecided, induction fails at depth 1

Mutants 23, 106, 32 and ``--seed 6`` mutant 2 are therefore decided: they
change no output of ``fmu_pipe``, no scoreboard macro pin and no flop
outside the validity bits, for any input sequence under the assumptions
above, and so no output of the block. The sign-off's draws still list
them as survivors, because its own proof does not reach them.

Validity bits held at 1
^^^^^^^^^^^^^^^^^^^^^^^

The mutant ``formal/entry_valid_ones.patch`` sets every bit of
``entry_valid_next``, so every validity group holds ones once it has
loaded. Its miter is not decided. The counterexample to induction has lane
0 at position 0 with its owner slot open at position 0 while the original's
``entry_valid[0]`` is clear, so ``owner_close`` differs. That state comes
from the case that the exemption covers: when a run reserves two slots
(``window``) and one lane merges, the slot that it leaves free takes
position 0 (``rotated_position`` is 0 for it). In the block that slot
should never be open, because the ring count keeps the tail away from open
slots, but that is not proved. With ``ring_head`` free the count can be
made to read empty while slots are open, and after 255 allocations of one
primitive the tail comes round to a slot that is still open, which then
takes position 0. The counterexample to the invariant without the exemption
(slot 1, tail at 0, one lane merging and one allocating) is this step. No
trace from reset was run for it, since it needs more than 128 cycles.

So it is not proved that the validity bits never change an output, and
neither the specification nor the review table calls them redundant. They
are 512 flip-flops behind 32 clock gates, which drew 0.022 mW and 0.012 mW
of the block's 44.24 mW in run r29 (the next-value and read logic is not
counted there). Proving
it needs the invariant without the exemption, at a cut that includes the
retirement (``fmu_retire``) and the dispatch stage that returns its
credits. One attempt at that cut, with the pending buffer's read data and
``queue_nearly_full`` free, was made. Its counterexamples led to lemmas on
the ring count (``tail`` equals ``head_seen`` plus ``used``, and
``occupied`` is at most 256), the retirement pointers (``candidate[1]``
follows ``candidate[0]``, ``ring_head`` plus the issued count equals
``candidate[0]``, the taken flags match the issued slots), the credits
(credits plus the beats held from R0 to the dispatch skid buffer equal 5)
and every slot's place in the ring (open, closed and closing slots lie
between the ring head and the tail, open ones at or after the issued
slots). With these lemmas asserted for all 256 slots the induction did not
finish in 900 s, so that cut is undecided and is not part of
``make validity-proofs``.

Bad input
^^^^^^^^^

``formal/entry_322_cleared.patch`` clears bit 322 of ``entry_valid_next``
after the allocations, which breaks the invariant. Both checks fail with a
trace from reset, at step 11:

* ``rst`` is high in steps 0 to 4 and the intake is ready from step 6.
* A group is taken in step 6 and reaches the merge stage in step 10, where
  lane 0 allocates slot 0 at position 322 and lane 1 slot 1 at position
  368.
* In step 11 slots 0 and 1 are open, ``entry_valid`` holds only bit 368,
  and the invariant fails for slot 0. In the miter the original's bit 322
  is set and the mutant's is not, so the superset check fails.

How to run
^^^^^^^^^^

You start the proofs with ``make validity-proofs``. They run outside CI
and take about 30 minutes on four cores, with two ``sby`` runs at a time.
The script ``formal/run_proofs.py`` copies ``rtl/`` under
``build/formal/sources`` for each mutant and applies its patch (the
patches of mutants 23, 106 and 32 are those in ``tools/mutant_proofs``,
and that of ``--seed 6`` mutant 2 is ``formal/entry_507_held.patch``),
writes one ``.sby`` file per proof under ``build/formal/proofs``, and runs
each with its own time limit. It prints each result as it finishes and
writes ``build/formal/results.txt``. It exits non-zero unless every
counted proof gives its expected result: PASS for the slot runs and the
four mutant miters, and FAIL with a trace for the two bad-input checks.
The two runs marked as reported only are listed but not counted.
Counterexample traces are written as VCD next to each proof.

Slot table steering
^^^^^^^^^^^^^^^^^^^

Mutant 96 of the ``--seed 7`` draw changes only ``rotated_close[0]``, which
takes lane 0's close in every cycle in which lane 1 does not steer into
word 0. ``rotated_close`` is read in one place, the term ``fresh[s] &&
rotated_close[s % 2]`` of the close of slot ``s``. A slot is fresh only
when it is ``tail + c`` with ``c`` below the number of allocating lanes,
and exactly one allocating lane has order ``c``, which steers into word
``(tail + c) mod 2``. So whenever an even slot is fresh, either lane 1
steers into word 0 and overrides lane 0 as in the design, or lane 0 does,
and the mutated condition then has the original's value.

``make slot-table-proof`` decides it. ``formal/slot_table_equiv.sh``
applies the source form of the mutation (``formal/rotated_close_lane0.patch``)
to a copy of ``fmu_slot_table``, reads both into Yosys, turns the gated
flops into enable flops as above, matches the registers and outputs by name
and proves every matched point with ``equiv_simple``. ``rotated_close``
itself is left unmatched, since the mutation sits on it. With the registers
matched this proves the next value of every register and every output equal
for any state and any inputs, which needs no invariant. In run r32 all
7,440 points were proved in 43 s. The control patch
(``formal/rotated_close_lane1.patch``), in which lane 1 overrides word 0 in
every cycle, leaves 128 close bits unproved, and the script fails when it is
asked to prove it equal.

Route stage and flush request
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Four survivors of the draws sit in the route stage (``fmu_route``) and in
the flush request of the top level (``fmu``). None of them changes the
function that the interface specification describes, by the readings
below. Each one is written as a source patch of the RTL, and a miter runs
the original and the patched design side by side on the same inputs. Run
r32 ran every miter and a control for each. The proofs did not finish
within their time limits, so the four mutants stay listed as survivors
with an argument (see "Results of run r32"). The flush miter below is that
of version 2.1. Version 2.2 changed the logic behind ``axi_hold``, and its
flush miter, assumptions and results are in "Flush miter of version 2.2".
The route stage's RTL did not change, so its miters and results stand.

The mutants
"""""""""""

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Draw and mutant
     - Patch in ``formal/``
     - Source form
   * - ``--seed 4`` mutant 30
     - ``route_bank0_lane2.patch``
     - In the read address select of ``fmu_route``, the bank compare of
       port lane 2 is taken as true for bank 0. A valid lane 2 in the run
       enables bank 0 and sets its address, unless lane 3 of the same set
       uses bank 0 and overrides it.
   * - ``--seed 5`` mutant 4
     - ``route_bank2_enable.patch``
     - ``bank_used[2]`` is set after the terms of port lanes 0 and 1, so
       bank 2 is read on every edge that the route stage passes. Its
       address is unchanged.
   * - ``--seed 6`` mutant 1
     - ``route_end_reset.patch``
     - The reset value of ``route_end_before`` is ``2'b10`` instead of 0.
   * - ``--seed 3`` mutant 17
     - ``flush_take_hold.patch``
     - ``flush_take`` is ``flush_request & ~axi_phase``, without
       ``~axi_hold``.

The lane and bank of the two bank mutants were read from the sign-off's
mutated netlists (``mutated.v`` of each draw). There, the select bit of the
mutant's number (``on[30]`` and ``on[4]`` of ``signoff_select``) is ORed
into one term of the bank select chain:

* ``--seed 4``, ``on[30]``: it is ORed into ``!{qy[0], qx[0]}`` of the
  intake register bits 327 and 323, which are ``qy[0]`` and ``qx[0]`` of
  port lane 2. The gated term selects the index bits of lane 2 into the
  address chain that ends in the lowest 7 bits of ``read_address`` (bank 0)
  and sets the lowest bit of ``read_enable``, before the term of lane 3.
* ``--seed 5``, ``on[4]``: it is ORed into the OR of the lane 0 and lane 1
  terms for bank 2 (compares with ``2'h2`` on the bits of lanes 0 and 1).
  The lane 2 and lane 3 terms are ORed in after it, and the result is bit 2
  of ``read_enable``.

Why they should change no output
""""""""""""""""""""""""""""""""

The two bank mutants only add reads. A bank that a valid lane of the run
uses is enabled by the original at that lane's address, and the mutant
reads it at the same address. The extra read goes to a bank that no valid
lane of the run uses, so its word reaches the merge stage only in a lane
without a valid quad. A held run keeps the words read on its own edge,
because the read stage takes them on the first stalled edge.

With the reset value ``2'b10``, the route stage holds a tile end of tile
slot 1 during the reset and for the first cycle after it. Right after the
reset the merge stage holds no live run, so the pipeline does not stall, and
the flag reaches the merge stage one edge later, with the run that the reset
cleared. No slot is open and no validity bit is set then, and a tile end
only clears validity bits and closes open slots.

The flush mutant differs only in a cycle with ``flush_request`` high,
``axi_phase`` low and ``axi_hold`` high. The write that sets the request is
taken only with ``axi_hold`` low, so ``axi_hold`` must rise in the cycle
that ends on that ``clk_axi`` edge. This needs one of the following:

* ``axi_aresetn`` falls in that cycle. The interface specification, section
  Registers, says that ``axi_aresetn`` changes only in a core cycle that
  follows a ``clk_axi`` edge, which rules this out.
* The block reset acts on that edge. ``clk_axi`` then stops and the request
  stays high until the first cycle after the reset, where the mutant takes
  it. The flush acts one cycle later, when no slot is open, the merge stage
  allocates nothing and ``axi_hold`` still masks every read of ``STATUS``.

Harness and cuts
""""""""""""""""

You find the harness in ``formal/``. ``route_miter.sv`` holds two copies of
``fmu_pipe`` for the route mutants, and ``flush_miter.sv`` two copies of
``fmu`` for the flush mutant, because the difference reaches ``STATUS``
through ``pipe_empty`` and the AXI4-Lite slave. The mutant copy takes the
patched module under the name ``mutant_fmu_route`` (in ``mutant_fmu_pipe``)
or ``mutant_fmu``. Every other module is shared.

* Clock gates are blackboxes, and the flops behind them become enable
  flops, with ``prepare_cut.ys`` of the validity proofs.
* The scoreboard banks (``fmu_sb_ram``) and, in ``flush_miter.sv``, the
  pending buffer macros (``fmu_pq_ram``) are replaced by models
  (``route_scoreboard_model.sv``, ``flush_pending_model.sv``) that keep
  only the read data register. On each enabled read it takes a free word.
* The two copies stand for one chip, so they start from one power-up state
  and their macros hold the same words at power-up. A ghost flag per macro
  stays set while every write so far has been the same in both copies. When
  it is set and both copies read the same address on the same edge, their
  read data is assumed equal, since the macro returns the word before any
  write on that edge. Every other read gets its own free word. This is how
  the extra reads of the bank mutants are handled, and it holds without
  relying on any assertion of the miter.
* Every input of the level is free in every cycle. For ``fmu_pipe`` this
  includes ``ring_head``, ``retire_busy``, ``queue_nearly_full``,
  ``flush_take`` and the configuration.

Assumptions
"""""""""""

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assumption
     - Where
   * - ``rst_n`` is low in the first three cycles (``fmu_pipe``) or four
       cycles (``fmu``), and free after that. The two reset flops start
       asserted, as after ``rst_n`` has been low for two edges at power-up.
     - Both miters. What the blocks do before the reset reaches them is not
       compared.
   * - ``scan_en`` is 0.
     - Both miters.
   * - One power-up state for both copies, and the macro read rule above.
     - Both miters (model, not an input rule).
   * - ``axi_aresetn`` does not change from a cycle with ``axi_phase`` low
       into the next cycle with ``axi_phase`` high. This follows from the
       rule of the interface specification, section Registers.
     - ``flush_miter.sv`` for ``--seed 3`` mutant 17 only (``AXI_RESET_RULE``).

What is asserted
""""""""""""""""

The miters assert that every output of the level is the same in both
copies in every cycle. The proofs by induction also assert that every pair
of flops is equal, with these exceptions, which get a relation instead:

* Bank mutants: the original's enabled banks are enabled in the mutant at
  the same address, a valid lane in the route stage has its bank enabled, a
  valid lane in the read stage has the same read data (fresh run) or held
  word (held run) in both copies, and a valid lane in the merge stage has
  the same entry.
* Reset value mutant: ``route_end_before`` differs exactly by bit 1 in the
  cycle after a reset edge, ``read_end_before`` exactly by bit 1 in the
  cycle after that, and in both cycles the original has no open slot, no
  validity bit set and no valid quad in the read and merge stages.
* Flush mutant: ``flush_waiting`` may be set in the mutant alone in the
  second cycle after a reset edge. Further assertions tie ``axi_phase`` to
  the divider's gate enable and the sampled ``axi_aresetn`` to the port,
  state that a request can meet a held AXI side only in the cycle after a
  reset edge, and that in the two cycles after a reset edge no slot is
  open, the merge and read stages hold no valid quad and ``axi_hold`` is
  high.

Results of run r32
""""""""""""""""""

The runs used at most four solver processes at a time, except in the first
seconds of the first three proofs, where their base cases ran beside their
induction steps. Times are the wall time of each ``sby`` run.

.. list-table::
   :header-rows: 1
   :widths: 32 14 8 14 32

   * - Proof
     - Engine
     - Depth
     - Time
     - Result
   * - ``--seed 4`` mutant 30, ``fmu_pipe``
     - smtbmc Yices
     - 1
     - 1,202 s
     - Undecided: base case passed, induction step timed out
   * - ``--seed 5`` mutant 4, ``fmu_pipe``
     - smtbmc Yices
     - 1
     - 1,202 s
     - Undecided: base case passed, induction step timed out
   * - ``--seed 6`` mutant 1, ``fmu_pipe``
     - smtbmc Yices
     - 1
     - 1,202 s
     - Undecided: base case passed, induction step timed out
   * - ``--seed 6`` mutant 1, ``fmu_pipe``
     - abc pdr
     - none
     - 315 s, stopped
     - Undecided: every output timed out in frame 1
   * - ``--seed 3`` mutant 17, ``fmu``
     - smtbmc Yices
     - 1
     - 1,802 s
     - Undecided: base case passed, induction step timed out
   * - Control, bank 1 read at the wrong address
     - abc bmc3
     - 16
     - 902 s
     - Not seen: no trace up to step 12, timed out in step 13
   * - Control, lane 0 of the route stage valid after reset
     - abc bmc3
     - 12
     - 213 s
     - FAIL at step 1 on ``pipe_empty``, trace
   * - Control, flush mutant without the ``axi_aresetn`` rule
     - abc bmc3
     - 24
     - 902 s
     - Not seen: no trace up to step 15, timed out in step 16

An earlier form of the reset value proof at depth 4, with the reset path
taken from ``fmu_reset`` and no empty-pipeline assertions, was stopped
after 25 minutes without a result in either the base case or the
induction step.

The proofs are not a pass, and two of the three controls did not reach a
trace within their limits, so the bank and flush miters have not yet been
seen to fail on a bad input. The reset value control did fail as expected.
At depth 1 the induction step of two whole
pipelines is a single query over about 30,000 cells, and Yices did not
finish it in 20 minutes (30 minutes for ``fmu``). The base cases pass,
which only shows that the assertions hold after the first reset.

Controls
""""""""

Each control is a patch that does change an output, run as a bounded check
of the output assertions only, so that its trace ends on a port of the
level.

* ``route_bank1_address.patch`` reads bank 1 at the address of its own lane
  with bit 0 inverted. The valid lane then takes a word of another entry.
  A trace needs an allocation at a position and a later quad at the same
  position that reads the entry instead of forwarding it, which is deeper
  than the 12 steps reached.
* ``route_valid_reset.patch`` makes the reset value of lane 0's ``valid``
  flag in the route stage 1. The trace shows ``pipe_empty`` low in the
  mutant in the first cycle after the reset edge, with an empty pipeline
  in the original.
* The flush mutant without the ``AXI_RESET_RULE`` assumption lets
  ``axi_aresetn`` fall in the cycle that ends on the ``clk_axi`` edge that
  takes the flush write, so the mutant flushes and the original does not.
  A trace at the ports needs an open slot, a taken write and the dispatch
  of the slot that the flush closes, which is deeper than the 15 steps
  reached.

How to run it
"""""""""""""

Run ``make route-proofs``. It calls ``formal/route_proofs.py``, which copies
the RTL for each patch, lists the flops of the doubled module with Yosys,
writes the flop comparisons and the ``sby`` files, and runs two proofs at a
time. Results go to ``build/formal_route/results.txt``, and the script
exits non-zero unless every proof and control gives its expected result,
so it fails today: the proofs end undecided and two controls give no trace.
A whole run takes about 1.5 hours.
Use ``--only`` with a name prefix (``d_``, ``e_``, ``c_``, ``control_``) to
run a subset.

What remains
""""""""""""

The four mutants stay listed with the argument above. A proof that may
finish in time shares the state that the assertions prove equal, instead of
asking the solver to carry two copies of it: the mutant copy reads the
original's flops wherever the pair is asserted equal, and the miter checks
the next-state values of those pairs. Only the flops with a relation then
stay doubled.

Flush miter of version 2.2
^^^^^^^^^^^^^^^^^^^^^^^^^^

The miter ``flush_miter.sv`` holds two copies of ``fmu`` on the same inputs
and asserts that every output is the same in both in every cycle. The proof
by induction also asserts that every pair of flip-flops is equal, except
``flush_waiting``, which may be set in the mutant alone in the second cycle
after the end of ``rst``. The harness, the cuts and the macro models are
those of the route stage proofs.

Assumptions
"""""""""""

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Assumption
     - Rule
   * - Both reset flip-flops start asserted, and ``rst_n`` is low in the
       first four cycles.
     - Power-up of the harness, as in version 2.1.
   * - Every later ``rst_n`` pulse lasts at least 4 core edges
       (``RESET_LENGTH_RULE``).
     - Fragment merging unit interface, section Resets: the minimum length
       of ``rst_n`` is 4 core cycles, and a shorter reset has no defined
       effect.
   * - ``axi_aresetn`` is low in the first two cycles, together with
       ``rst_n`` (``POWER_UP_RULE``).
     - Fragment merging unit interface, section Resets: both resets are low
       at power-up, for at least two core edges at which both are sampled
       low.
   * - ``scan_en`` is 0, both copies start from one power-up state, and the
       macro read rule of the route stage proofs applies.
     - Model, as in version 2.1.

The assumption of version 2.1 that ``axi_aresetn`` keeps its value into a
cycle that ends on a ``clk_axi`` edge (``AXI_RESET_RULE``) is removed.

Lemmas
""""""

Every lemma is asserted on the original copy and proved with the miter.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Lemma
     - Statement
   * - Clock divider
     - From cycle 1 on, ``axi_phase`` equals the gate enable of
       ``fmu_clock_div``. In the cycle after a cycle of ``rst``,
       ``axi_phase`` is low.
   * - Reset length
     - The count of consecutive low ``rst_n`` edges is at most 4, is not 0
       exactly when ``reset_meta`` is set, and ``rst`` is set when the count
       is 2 or more. In the first cycle of ``rst``, ``reset_meta`` is still
       set.
   * - Hold window
     - ``axi_hold`` high with ``axi_phase`` low only while ``rst`` is set or
       in the first cycle after it.
   * - Power-up reset
     - In cycles 1 and 2 the stages of the ``axi_aresetn`` synchronizer are
       low.
   * - Read closed
     - From cycle 3 on, in a cycle of ``rst`` with ``axi_phase`` low, in the
       first cycle after ``rst`` and in the second, the read ready flop is
       low or an AXI4-Lite reset is pending.
   * - Empty pipeline
     - In the two cycles after a cycle of ``rst``, no slot is open, the read
       and merge stages hold no valid quad, the original has no waiting
       flush and ``axi_hold`` is high. In the first of them the route stage
       holds no valid quad.

Controls
""""""""

Each control is the same mutant, run as a bounded check of the output
assertions with one assumption removed, so that its trace ends on a port.

* Without ``RESET_LENGTH_RULE``, ``rst_n`` is low at one core edge. The
  first stage of the reset is clear again at the next ``clk_axi`` edge,
  which takes a flush write and raises the read ready flop. The mutant takes
  the flush in the cycle after ``rst``, and a read of ``STATUS`` on the next
  edge returns bit 26 low in the mutant.
* Without ``POWER_UP_RULE``, ``axi_aresetn`` is high at power-up, and the
  request and read ready flops keep their power-up values through the reset.
  The mutant takes the power-up request after the reset, and the read on
  the first ``clk_axi`` edge (E+3) shows it.

Results
"""""""

The proofs were run (run r36) with ``python3 formal/route_proofs.py --only
c_seed3_m17,control_c`` on two proofs at a time.

.. list-table::
   :header-rows: 1
   :widths: 32 14 8 14 32

   * - Proof
     - Engine
     - Depth
     - Time
     - Result
   * - ``--seed 3`` mutant 17, ``fmu``
     - smtbmc Yices
     - 1
     - 1,802 s
     - Undecided: base case passed, induction step timed out
   * - Control, ``rst_n`` pulse of one edge
     - abc bmc3
     - 16
     - 350 s
     - FAIL at step 14 on ``axi_rdata``, trace
   * - Control, ``axi_aresetn`` high at power-up
     - abc bmc3
     - 10
     - 259 s
     - FAIL at step 8 on ``axi_rdata``, trace

The proof is not a pass, so the mutant stays a survivor with this argument.
Both controls fail as expected, so the miter can see the extra flush at the
ports. Earlier forms of the lemmas failed the induction step within 4
minutes, on states that are not reachable (a reset count above 4, and a
cycle 2 without the block reset). With the lemmas above the induction step
gave no counterexample and did not finish within 1,800 s.

``make route-proofs`` runs these with the route stage proofs and writes
``build/formal_route/results.txt``.

Equivalence checks of the validity mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The property proofs above stand in for these checks, which the equivalence
checker left undecided.


You run the checks with ``make mutant-proofs`` (``tools/README.rst`` names
the tools). The patches of the mutations are in ``tools/mutant_proofs``.
The checks below were run on the RTL of releases 1.2 and 1.3 (run r21),
and those of mutants 23 and 106 again on the RTL of version 2.0 (run
r32). Each mutant is compared with the RTL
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
   * - 23 and 106 (2.0)
     - As above, on the RTL of version 2.0
     - Both ways, 900 s each, two threads
     - Undecided both ways (677 s to 727 s to the budget), no difference
       found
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
hint format are not installed with the checker. The property proofs
(section Proofs of the surviving mutants) prove the invariant with the
position 0 exemption, which none of these mutants touches, and decide
mutants 23, 106 and 32 under it.
