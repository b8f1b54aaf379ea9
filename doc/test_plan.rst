Test plan
=========

The fragment merging unit is verified by one self-checking testbench,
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
progress. The whole set takes about 2 s in Verilator. The bench also runs in
the simulator named in ``tools/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run to start (table below).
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
       that each macro sees them.
   * - ``timeout``
     - The idle time-out around its limit, and the time-out turned off.
   * - ``axi``
     - Register access, strobes, ``SLVERR``, counters, snapshots and the
       depth tolerance edges.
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

Mutants
-------

Version 1.2 (RTL of commit 62de1b0) changed the RTL, so sign-off drew its
mutants anew. The draw depends only on the RTL text, so it is the same in
every run of this version. Four cases were then added to the bench for the
seven survivors of run r14, and four of the seven are now caught:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off mutants
     - Bench of run r14
     - Bench with the new cases
   * - Caught over all modules (limit 26 of 30)
     - 27 of 30
     - 28 of 30
   * - Caught in control logic (limit 14 of 20)
     - 16 of 20
     - 19 of 20
   * - Proved equivalent by sign-off, all and control
     - 3 and 2
     - 3 and 2

The sign-off command allows a bench twelve runs and this bench has twelve,
so the new cases extend existing runs. Together they add about 13,000 core
cycles, and the twelve runs still take about 1.5 s in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 12 33 55

   * - Mutant
     - Change
     - Case and result
   * - 90 (control)
     - The reset no longer opens the clock gate of the slot flags of slots
       80 to 95.
     - Caught by ``reset``. At the end of the run one slot is opened in every
       block of 16 slot numbers (slot 16b + 15 - b in block b, so that the
       226 slots in the ring stay below the pressure level), ``rst_n`` is
       applied alone for 4 cycles, and every slot number is then taken alone
       after the record before it has left. A slot that the reset left open
       is closed by the first quad after the reset, and its closed flag sends
       a record that holds no quad as soon as the ring head reaches it. The
       same walk also runs right after the random power-up. It does not show
       this mutant there, because a random close flag opens the gate by
       itself.
   * - 102, 109 (control)
     - Slot 134 is missing from one lane's owner slot decode. An owner's
       close no longer closes one slot.
     - Caught by ``wrap``. Four laps open three slots behind a full quad,
       close them in the next group by merges or by splits, and require
       their records within 16 cycles of that group's handshake. The laps
       close every slot number from both internal lanes. Before, the next
       primitive closed the slot left open a few cycles later, and the bench
       compared the records but not when they left.
   * - 26 (all)
     - The clock-gate enable of entry validity group 25 (tile slot 1, row
       9) is stuck at 1.
     - Caught by ``overdraw``. The earlier argument that an open gate only
       reloads the values that the group holds was wrong. The next value of
       a group includes the tile-end clear and the allocations of the run at
       the merge stage, also while that run is held. A held run that merges
       ahead of a tile end of its own tile slot then finds its entry cleared
       and splits. The run keeps the ring two slots short of full with
       dispatch stopped, holds such a run in every row of both tile slots,
       lets one beat out and requires the merge.
   * - 22, 32 (all), 105 (control)
     - Entry 322 is taken as valid when its validity group loads. Entry 101
       is set whenever its group loads. The tile end of tile slot 1 no longer
       loads the validity groups of that tile slot.
     - Survive. Each leaves an entry valid that should be invalid, and no
       test can show a stale validity bit, for the reason below.

A quad reads its entry's validity only together with the owner slot: it
merges into the owner, splits from it or closes it only when the owner slot
is open and was allocated at the quad's own position. Such a slot was
allocated at that position after the last reset, and that allocation wrote
the entry and set it valid. An allocation that lies before a tile end in its
own run closes its slot at once and sets nothing. Every later clear of the
entry comes from a tile end of its tile slot or from ``rst_n``, and closes
the slot in the same cycle, and a later allocation at the position makes
another slot the owner. So whenever the owner is open at the quad's
position, the entry is valid in the design as written, and a validity bit
forced to 1 changes no decision.

This is an argument, not a proof, and the three mutants stay listed as
survivors. Sign-off's own proof did not show them equivalent, and no
equivalence check of the mutated RTL was run. The argument rests on what the
scoreboard macros hold, while the equivalence checker compares macros at
their pins.

Version 1.1
~~~~~~~~~~~

Three control mutants of version 1.1's sign-off draw survived. Each holds off, for one
of the two tile slots, the clear of every scoreboard entry of that tile slot
at its tile end. They are expected to leave every output unchanged, for the
following reason. A quad merges only into an owner slot that is open and
was allocated at the quad's own position, every slot of a tile slot closes
at its tile end, and a slot number reopens only through a new allocation,
which rewrites the entry of its position in the same cycle.

This argument is not a proof. Runs with up to 20% tile ends and the ring
wrapping several times gave the same port activity cycle by cycle with and
without the mutant, at both lane counts. These runs cover only the traffic
that they drew. No formal proof (for example an equivalence check of the
mutated RTL against the original) was run, so the three mutants are not
shown to be equivalent.
