Fragment merging unit design review
===================================

The plan was reviewed by reviewers who had only the requirements and the
plan, first as written (R1 to R11) and again after its revision (S1 to S6).
Each fix stands in *Fragment merging unit plan* and *Fragment merging unit
interface*. In this table the pipeline stages are named in words, so that S1
to S6 always mean review cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Lanes 0 and 1 merge into slots 40 and 44 (pair 0) while lanes 2 and 3
       allocate slots 52 and 53 (pairs 0 and 1). With one write port a pair,
       pair 0 needs three writes in one cycle, and intake stalls on any
       workload that merges.
     - High
     - The eight macros are separate write ports. The fields that a merge
       changes lie in one half, chosen by slot bit 2. A merge that meets a
       busy macro waits in that macro's queue, and retirement waits for it.
     - ``+test=collide``, ``+test=workload`` (throughput at least 1.0), slot
       protocol model.
   * - R2
     - Primitive P leaves a partial quad open at the ring head and P+1 covers
       the tile with full quads. The ring fills, the merge stage stalls on
       allocation and never reaches P+2 or the tile end, so with the time-out off the block
       hangs.
     - High
     - Under ring pressure the merge stage closes the head slots (made exact
       by case S4). A later quad that finds its slot closed splits.
     - ``+test=overdraw``, slot protocol model with a full ring.
   * - R3
     - An entry at position p names slot 17 from an earlier tile. After the
       ring wraps, slot 17 holds position p'. A consecutive quad at p with
       disjoint coverage is ORed into the record for p'.
     - High
     - Each slot keeps its 9-bit position in flip-flops, and a merge
       requires it to match. Entry-valid flip-flops keep unwritten words out
       of use.
     - ``+test=wrap``, slot protocol model with reused slot numbers,
       four-state reset simulation.
   * - R4
     - The two-primitive distance was counted at intake, three groups ahead
       of the merge stage, so P's new slot closed at once and every merge of P+1 split. A
       time-out close and a merge of one slot in one cycle let R0 read the
       record before the merge was written.
     - High
     - All closes are decided in the merge stage in stream order with the
       merges, the distance is counted from the primitive there, and
       retirement sees a close only with the update stage's write. The
       time-out counts only cycles with no valid quad at the merge stage, so the second case cannot happen.
     - Pipeline model, ``+test=timeout``.
   * - R5
     - Both resets are held and released on one edge. ``clk_axi`` is stopped
       while ``axi_aresetn`` is low, so the AXI4-Lite side never sees the
       reset and keeps its power-up state.
     - High
     - A core-clock request flop, set by ``axi_aresetn`` and cleared two
       ``clk_axi`` edges after both resets are released, resets the AXI4-Lite
       side. A hold flop keeps its ready and valid outputs low. Revised by
       case S5.
     - ``+test=reset``, four-state reset simulation.
   * - R6
     - A registered copy of the toggle is the inverse of the gate enable, so
       a master outside samples one core cycle after the slave and can take a
       write twice.
     - Medium
     - ``axi_phase`` comes from a duplicate toggle with the enable toggle's
       input and reset.
     - ``axi_phase`` assertion in all runs, ``+test=reset`` for the first
       cycle after each reset.
   * - R7
     - A scoreboard zone of 10% of 154 um is 15.4 um, less than two 8.36 um
       banks, and four pending macros across 46 um leave 3.2 um channels.
       About 1,700 macro inputs need five hold buffers each, which the cell
       estimate left out.
     - High
     - Neighbouring macros are mirrored around one 14 um channel, which
       gives a 31 um scoreboard zone and a 62 um pending zone. The hold
       buffers are counted in the estimate. Since version 1.1 the macro
       columns stand in the gaps between the bump field's pad columns, with
       16.64 um channels.
     - Floorplan check in CI, first placement's congestion map.
   * - R8
     - About 63 mA on VDD over 6 to 12 bumps at a 50 um pitch, through a mesh
       of about 3.1 ohm per square at a 25% strap share, gives about 19 mV
       with one feed point at each bump centre, against a limit of 17.5 mV.
     - High
     - Each bump feeds every M7 strap under its 16 um pad, the block's origin
       is fixed on the bump field, and the straps use their full 25% share.
       Not met: the drop is 4.70% and 4.51% after six grid attempts (runs
       r02 to r11), with the misses in logic rows far from a pad column of
       their net.
     - Sign-off ir.
   * - R9
     - The macros' Liberty charges 1.345 pJ a clock edge, 4.7 mW a macro and
       57 mW for all twelve, and the specified macro power came on top of
       that, against 28 mW in the requirements.
     - High
     - Power and IR use the specified estimates alone, through run-time
       copies of the macro views with only their internal power removed.
       The figures are marked as estimates.
     - Sign-off power (macro power 28 mW).
   * - R10
     - A partially covered quad that arrives at an empty ring waits two
       primitives or the time-out, 13 cycles or more. With two lanes, a quad
       in lanes 2 and 3 of an idle group reaches dispatch in cycle 10.
     - High
     - A slot allocated into an empty ring closes at its own merge decision, as
       revised by case S1. With four lanes a group enters in one cycle, so the
       second case does not arise.
     - ``+test=latency``.
   * - R11
     - Stamps on triangle edges leave 16 to 30% of lanes empty, so a figure
       of valid quads reads below 1.0 on the plan's workload even with no
       stall.
     - Medium
     - Superseded by case S6.
     - ``+test=workload``.
   * - S1
     - The rule "allocated with no older open slot" also held in a strip
       whose earlier slots had all merged and closed, so nearly every new
       slot closed at once and nothing merged.
     - High
     - A slot closes at allocation only when the ring holds no other
       undispatched slot, counting earlier allocations of the same group.
       The 9-cycle bound still holds, because it covers only that case.
     - ``+test=latency``, ``+test=workload`` (merge count), pipeline model.
   * - S2
     - No field marked the end of a tile. A reused tile slot kept the old
       tile's open slots and valid entries, so the new tile's first quads
       could merge into the old tile's, and a tile that ended on an empty
       group had nothing to mark it.
     - High
     - Each lane carries ``tile_end`` and ``tile``, read also on an empty
       lane. In stream order a tile end closes the open slots of that tile
       slot and invalidates its scoreboard entries.
     - ``+test=tile``, ``+test=wrap``.
   * - S3
     - A group held in the merge stage for three cycles saw the forwarding history shift
       in bubbles. The writes of the groups ahead dropped out while its read
       data was still stale, and a quad merged against old coverage.
     - High
     - The history shifts only when the merge stage hands a group on, so a held group
       keeps seeing the writes of the three groups ahead.
     - ``+test=collide`` (group held at the merge stage), pipeline model.
   * - S4
     - With 253 slots used and a group of four valid lanes, the ring was not
       full by the plan's rule, so the head did not close and the group could
       not allocate. With the time-out off the block hung.
     - High
     - The merge stage waits while fewer slots are free than its group has valid lanes,
       and closes the four head slots whenever fewer than 16 are free or the
       group does not fit.
     - ``+test=overdraw`` (253 slots used), slot protocol model.
   * - S5
     - ``rst_n`` also reset the AXI4-Lite side. A write accepted just before a
       block reset then got no response, and the master outside, which saw no
       reset, waited for it indefinitely.
     - High
     - ``rst_n`` alone no longer resets the AXI4-Lite side. Its state freezes
       with ``clk_axi``, its ready and valid outputs stay low until two
       ``clk_axi`` edges after release, and a transfer accepted before the
       reset is answered afterwards with its original response. Both resets
       are asserted together at power-up.
     - ``+test=reset``, ``+test=axi``, four-state reset simulation.
   * - S6
     - The figure of case R11 counted four lane slots for each accepted group,
       valid or not, so a stream of sparse groups read 1.0 without loading
       the write ports or the ring.
     - Medium
     - The figure counts only valid quads, over an interval in which all
       lanes of all groups are valid, with a realistic mix of merges and
       allocations, so it reaches 1.0 only with no stall at all.
     - ``+test=workload``.

Faults found later
------------------

These were found by the testbench and the models after the review, and the
changes they led to were checked against the same cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - A merge queued behind allocations on its macro never got the port
       while every lane allocated, because each group then writes all eight
       macros. Retirement waited for the queued write, the ring filled and
       intake stalled (throughput 0.960).
     - High
     - Retirement reads a closed slot at once and takes any queued merge for
       it from the queue, ORing it into the record and dropping the entry.
     - ``+test=workload`` (1.000), slot protocol model with queues that never
       drain.
   * - L2
     - Ring pointers of eight bits read a full ring (256 slots) as empty, so
       a group could allocate the unread slot at the head.
     - High
     - The ring count has nine bits.
     - Slot protocol model (two-bit pointers fail in three groups),
       ``+test=overdraw``.

Two-lane change
---------------

The change from four internal lanes to two, with the ports kept at four
quads a group, was reviewed in the same way: the reviewer had the
requirements, the plan and the specification, and worked each case cycle
by cycle. Cycle 0 is the intake handshake.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - A group with a tile end alone in lane 0, lanes 1 and 3 empty and a
       partial quad in lane 2 took two cycles in the route stage, so the
       quad, with no older slot in an empty ring, reached dispatch in cycle
       10. A group of tile ends alone in lanes 1 and 3 also took two cycles
       and delayed a lone quad in the next group by one.
     - High
     - A lane set with tile ends and no valid quad takes no cycle of its own
       while a later set of the group holds a valid quad. Its tile ends
       travel with the next run and apply before that run's first lane.
       Trailing tile-end sets share one cycle.
     - ``+test=latency`` (a set with only a tile end ahead of a lone quad,
       counted in the figure).
   * - T2
     - ``rast_ready`` stayed high in the cycle after ``rst_n`` was first
       sampled low, so a group taken at the next edge was dropped by the
       reset.
     - Medium
     - The intake's ready flop is cleared from the first reset stage, and
       the specification names the last edge at which a group is lost.
     - The bench's reset check in every run (``rast_ready`` low after the
       first edge of a reset), ``+test=reset``.
   * - T3
     - The plan aged slots and counted forwarding history per group, while
       the merge stage now takes a run a cycle. A model built from the plan
       would merge a quad of primitive P+1 into a slot of P-1 when P and
       P+1 arrive in two runs of one group.
     - Medium
     - The plan speaks of runs wherever the merge stage's unit is meant. The
       RTL already ages per run.
     - ``+test=random``, ``+test=collide``.
   * - T4
     - The plan sized the write queues for four lanes (up to three entries
       a group, threshold two).
     - Low
     - The plan gives the two-lane bound: a run adds at most one net entry
       to a queue, so the merge stage waits at six of eight entries.
     - ``+test=collide`` (three merges queued in one macro, at every slot
       residue), ``+test=workload``.
   * - T5
     - "``rast_ready`` falls for every cycle after the first" is false for a
       lone full group, and the intake-held status bit toggles in steady
       streaming.
     - Low
     - The specification states ``rast_ready`` from the skid buffer's state
       and what the status bit counts.
     - ``+test=bank``, which checks the cycles with ``rast_ready`` low as a
       total, not cycle by cycle.
   * - T6
     - The counting point of ``QUADS_IN`` was not stated, so a snapshot
       taken between the two runs of a group had no specified value.
     - Low
     - The specification states the counting point and that a valid lane
       with zero coverage is not counted.
     - The counter check at the end of every run, in quiet states only.
   * - T7
     - A register write that lands between the two runs of one group can
       give the group two settings, and the specification gave no outcome.
     - Low
     - The specification states the cycle from which the merge stage uses
       a new setting.
     - No directed case. ``+test=random`` changes settings only while the
       intake is empty.

Version 1.3: flush
------------------

The plan for the software flush and its delivery as an ECO of the released
layout was reviewed against the requirements, the plan and the
specification as built, with a search for failures at limits, errors and
mode changes. Each fault was checked against the plan and the RTL of
version 1.2 and fixed in the plan before the RTL was patched. The cases are
among the flush cases of the bench (``+test=timeout +then=flush``,
*Fragment merging unit test plan*, section Flush) unless the table says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - ``IDLE_TIMEOUT`` is 0 and no tile end follows. The last run of a pass
       allocates slots 40 and 41 in the cycle in which the flush acts. The
       close of all open slots acts only on slots that are already open, so
       a flush ORed into it alone leaves 40 and 41 open for good.
     - High
     - The flush is ORed into the close of open slots and into the close at
       allocation, after the run's merges.
     - Cases Run that merges and allocates (the run 2 cycles before to 2
       cycles after the flush cycle, time-out off) and Tile end in the run.
   * - F2
     - The ring holds 250 slots and the run at the merge stage waits. A
       waiting cycle applies only the ring-head close, so a one-cycle
       request in that cycle gets ``OKAY`` and the open slots behind the
       head stay open.
     - High
     - The request is kept in a core flip-flop (``flush_waiting``) until
       the first cycle in which the merge stage does not hold a run.
     - Cases Ring full, two writes in one stall, and Ring full, a write
       before the stall and one in it (dispatch held off, time-out off).
   * - F3
     - Dispatch back-pressure fills the ring, and the last group of a pass
       waits in the intake buffer when the flush acts. Its slots open after
       the flush and never close with the time-out off. Software cannot see
       when the stages ahead of the merge stage are empty.
     - Medium
     - ``STATUS`` bit 26 (``pipe_empty``) is high when no valid group is
       held from the intake buffer to the merge stage and no flush waits.
       The specification tells the driver to write the flush after reading
       it high with the rasterizer idle.
     - Case End of a pass (the last group held by back-pressure, every
       record of the pass dispatched), and the ``pipe_empty`` sweep.
   * - F4
     - About 29 spare clusters, each with a scan flip-flop whose clock,
       scan input and enable are tied, fail the chain check, and a spare
       flip-flop that a later metal change brings into use would be an
       unscanned functional flip-flop.
     - Medium
     - Spare flip-flops hold a constant and are exempt from the chain
       checks by name (``spare_*``). The flush's own flip-flops join the
       nearest chain. A later change that uses a spare flip-flop stitches
       it or lists it.
     - The chain check (``make eco-chains``) and ``make scan-shift`` on the
       ECO's layout, and the chain check seen to fail with the flush's
       waiting flip-flop left out of its chain (``make eco-test-checks``).
   * - F5
     - ``axi_awready`` is low in the cycle after each accepted write, so the
       next write is taken two ``clk_axi`` edges later at the earliest. A
       test of writes on consecutive edges cannot be written, and the real
       case had no stated result.
     - Low
     - Each accepted write gives one close, and two requests that wait
       through the same stall give one.
     - Cases Two writes 4 cycles apart, and Ring full, two writes in one
       stall.

Version 1.4: dispatch-held status, metal-only
---------------------------------------------

The plan for ``STATUS`` bit 27 and its delivery as a metal-only change of
the version 1.3 layout was reviewed against the requirements, the plan and
the design as built (the interface, the flush ECO's script, the spare list
and the sign-off configuration of version 1.3), with a search for failures
in ordinary operation, at resets and phase changes, and against the timing
and the spare cells. The first draft held the state in a spare flip-flop
near the dispatch pins. Each fault was checked against the RTL and the ECO
of version 1.3 and fixed in the plan before the RTL was patched. The cases
named below are those of *Fragment merging unit test plan*, section
Dispatch held. The make targets named for F4 and F8 stand in the commits
of releases 1.3 and 1.4, where the ECO and the metal-only change are
built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F6
     - ``rst_n`` is first sampled low at edge L while a beat waits with
       ``disp_ready`` low. The logic is reset only from edge L+2, and
       ``disp_valid`` falls only after it, so a read at L+1 or L+2 shows
       the bit high, against a rule that it is low after every cycle with
       ``rst_n`` low.
     - Medium
     - The bit shows the port as it was until the block reset acts, and is
       low after it until a record is held back again (*Fragment merging
       unit interface*, section Dispatch held).
     - Cases ``rst_n`` with a beat held, ``rst_n`` with ``axi_aresetn`` and
       Reset on the read's cycle, with reads on edges L-2 to L+2.
   * - F7
     - A read shows one core cycle, and the cycle before a ``clk_axi`` edge
       always has the same ``axi_phase``. A dispatcher ready exactly in
       that phase is held every other cycle while every read returns the
       bit low and ``DISPATCH_STALLS`` grows. A burst of reads samples only
       every second period.
     - High
     - The bit covers both core cycles of the period that ends at the read
       (the stall register of the cycle before and its data input of the
       current cycle). The specification no longer says that a burst shows
       the held cycles one by one.
     - Cases Ready in one phase (ready only with ``axi_phase`` high, then
       only with it low, 100 groups each), One held cycle (the held cycle
       in both phases, reads in each) and Alternating ready.
   * - F8
     - Version 1.3's two new sinks moved the clock arrivals and left the
       shift-mode hold on ``axi_aresetn`` at +3.9 ps, which a cell swap
       repaired. A spare flip-flop on a leaf net of the core clock would
       shift the arrivals again, and a metal-only change cannot swap a
       cell.
     - High
     - No flip-flop and no clock sink is added. The other nets keep their
       wires where the router allows, and no hold path near its goal may get
       shorter.
     - Sign-off ``frozen`` with ``clock_tree`` and ``base_layers`` kept and
       no exception, the hold and setup goals of version 1.4, and ``make
       metal-hold`` (hold at FF in both modes before and after the change,
       seen to fail on a report with 0.5 ps taken off
       ``u_reset.axi_reset``).
   * - F9
     - The spare scan flip-flop has only QN. With D the held state, QN is
       its inverse, and the inverter pairs keep that polarity, so the first
       draft read bit 27 high whenever dispatch was not held.
     - Medium
     - No spare flip-flop is used. The stall register also gives only QN,
       so the OR of the two cycles is a NAND gate of its QN and the inverted
       data input (*Fragment merging unit plan*, section Version 1.4:
       dispatch-held status, metal-only).
     - Sign-off ``equiv`` against the resynthesized RTL of version 1.4, and
       the bench on the synthesized and routed netlists (sign-off
       ``gatesim``) with the cases Idle port and Long hold.

Version 2.0: the block laid out again
-------------------------------------

The plan for version 2.0, which takes the flush and the dispatch-held
status into the RTL and lays the block out again for a starting
utilization of 52%, was reviewed against the requirements, the plan and
the design as built (the plan, the interface, the patches and sign-off
configurations of versions 1.3 and 1.4, and runs r10, r14 and r23). The
search was for failures in ordinary operation, at the lock and mode
changes, and against the outline, pin, drop, strap and power budgets. Each
fault was checked against those files and fixed in the plan. Runs r28 and
r29 are the records of the layout runs of version 2.0, the trials and the
routed sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F10
     - The bench moves into ``tb/`` without its run list. ``design.json``
       keeps the twelve runs of version 1.2, which all pass and meet the
       mutant limits, so CI and sign-off pass without running a flush,
       write-queue or bit-27 case.
     - High
     - ``design.json`` takes the twelve runs of version 1.4, with the
       ``+then`` arguments of the flush, write-queue and dispatch-held
       cases, in the same change as the bench.
     - Run r25, whose bench logs name the flush, write-queue and
       dispatch-held cases as run, and the default, ``--seed 1`` and
       ``--seed 7`` draws, in which every mutant of the flush logic and
       of bit 27 is caught (*Fragment merging unit test plan*, section
       Mutants).
   * - F11
     - The limits of ``fmu_eco`` and ``fmu_metal`` leave the lock. Their
       configurations at the release commits then include limits that are
       not locked, and ``make signoff`` at 1.3 or 1.4 fails the lock. A
       die-area goal tightened to the new outline (about 22,070 um²) fails
       the 22,658 um² of version 1.2.
     - Medium
     - Both levels' limits stay locked, and main keeps their copies. The
       die-area goal stays at 22,660 um² at most, and the floorplan check
       holds version 2.0 to 52%. While the bench is locked for this
       version, a rerun of a release fails only on the lock's bench files.
     - ``signoff lock`` on main with the limits of both released levels
       kept (the lock item of run r25: 0 of 8 locked files missing or
       changed).
   * - F12
     - The drop classes are different places, and a rail's figure is its
       worst point, so a budget of 15 mV for their sum asks about 5 mV of
       classes that read 26.5, 23.7 and 13 to 18 mV, and leaves the macros
       in no class. At 52% the logic between the macro rows is about 5%
       denser, and the grid alone cannot reach 2.5% within the strap limit
       (run r10).
     - High
     - Each class, the macros included, is budgeted by its worst point at
       15 mV per rail at most, with the rise in density included. The plan
       names for each class the change that brings it to its budget, with
       its estimate, or says that none within the limits does.
     - The plan's drop table (Drop budget of version 2.0), the trial record
       r28, and sign-off ``ir`` in the routed run r29: 3.89% and 4.28%, a
       miss that stands in ``signoff/pending``.
   * - F13
     - The spares count in the starting utilization, but the floorplan
       check reads the floorplan DEF, before they are placed. 35 clusters
       are about 31 um², 0.15 points of the 0.2-point window.
     - Low
     - The floorplan check adds the area of the spares.
     - The floorplan check's figure with and without spares (run r27:
       51.73% and 51.87% at the outline of version 2.0), and ``make
       test-floorplan``.
   * - F14
     - The stitcher takes every scan flop, so spare flops placed before
       stitching enter the chains with their clock tied, and scan shift
       fails.
     - Low
     - The stitcher skips spare flops by name.
     - The chain check and the scan shift simulation (runs r27 and r29: 8
       chains, 35 spare flops exempt), and the bad input
       ``spare_flop_chained.tcl`` of ``make test-floorplan``.
   * - F15
     - Sign-off's drop taken before routing can read low, because the
       power of that stage carries no routed wire load.
     - Low
     - Trials are judged on the global route, with the workload's activity
       on that stage's netlist, and the routed layout decides.
     - The trial figures of r28 beside those of r29 (T2 at the global
       route 29.3 and 31.0 mV, routed 27.2 and 29.9 mV).
   * - F16
     - The goals of ``signoff/fmu.toml`` are those of version 1.2 (power
       at most 47.6 mW, hold at least +7.4 ps), so a layout at 46 mW
       would pass.
     - Low
     - The goals of version 2.0: power at TT on the sustained workload at
       most 44.84 mW, setup at least +18.3 ps and hold at least +4.2 ps.
     - Sign-off ``goals`` in run r29: 6 of 6 pass (44.23 mW, +21.1 ps,
       +10.4 ps).

Version 2.2: the AXI4-Lite side for a 1.0 GHz grade
---------------------------------------------------

The plan for a second speed grade at 1.0 GHz, whose RTL changes are made in
version 2.2, was reviewed against the requirements, the plan, the proposed
limits of the fast grade and the released interface, reset and clock RTL,
constraints and run records. The search was for failures against the
budgets and the timing at the new clock, at resets and at mode changes.
Each fault was checked against those files and fixed in the plan and the
limits before the RTL was changed. Run r35 holds the trials at 1.0 GHz,
run r36 the bench and its mutant draws, and run r37 the release.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F17
     - With ``axi_aresetn`` taken at ``clk_axi`` edges alone, a pulse
       inside ``rst_n`` meets no ``clk_axi`` edge, an ``axi_aresetn``
       released before ``rst_n`` at power-up is already high at the first
       edge after release, and a pulse of two core cycles starting in the
       second half of a period is sampled 55 ps after it arrives.
     - High
     - A core-clock synchronizer takes the port while either stage of the
       block reset is set and leaves a pending reset for the first
       ``clk_axi`` edge after release. While ``clk_axi`` runs the port
       changes only after a ``clk_axi`` edge, and its minimum is one
       ``clk_axi`` period; while it is stopped a pulse must be low at two
       consecutive edges with ``rst_n`` low, or still low at E+3
       (*Fragment merging unit interface*, section Resets).
     - Cases ``resets_inside``, ``resets_late`` and ``resets_minimum`` of
       the reset run, the power-ups of the ``axi`` and ``reset`` runs, the
       four-state reset check, and ``make reset-window-proof`` for the
       synchronizer's bound in the constraints.
   * - F18
     - Timed over a whole period, a ready or valid output that is high
       before the first ``clk_axi`` edge with ``axi_aresetn`` low stays high
       up to it, so a master can complete a handshake there while the slave
       takes its reset.
     - High
     - Such a handshake is abandoned like every outstanding transfer: no
       write, no read, no response. Every output stays a flip-flop, and no
       port-to-port path is added. The interface states the rule and that
       it replaces the mid-period close of versions 2.0 and 2.1.
     - Case ``resets_edge`` (a handshake on that edge in each of the four
       channels, with a ``SNAPSHOT`` and a flush write, in both phases) and
       the outputs-low check of every run.
   * - F19
     - The fast grade's limits kept the macro power of 880 MHz, which reads
       the macros' share low by the ratio of the clocks.
     - High
     - ``signoff/fmu_fast.limits.toml`` sets 3.41 and 2.28 mW.
     - Sign-off ``power`` and ``ir`` of the fast grade: runs r40 and r41
       read the macros at 3.41 and 2.28 mW (31.9 mW for the twelve, and
       1.8 mW at their pins); power 50.01 mW in run r41, and the drop of
       5.15% and 4.36% includes the macros' share.
   * - F20
     - A mask for ``rst_n`` taken from the second stage of the block reset
       leaves the outputs open after the last ``clk_axi`` edge when that
       edge comes before the second stage is set.
     - Medium
     - The outputs close from the first stage (``u_reset.reset_meta``), so
       the edge at L+1 or L+2 leaves them low.
     - Case ``resets_core_edge`` (``rst_n`` first sampled low in each phase
       with a transfer in each channel), seen to fail on a copy that closes
       from the second stage.
   * - F21
     - ``disp_ready`` into the ``STATUS`` bit 27 register took 446 ps in
       run r22, more than the 395 ps that 1.0 GHz leaves.
     - Low
     - A group of the trial, changed only if short.
     - Run r35: +85.9, +112.5 and +96.2 ps at runs A, B and C, so the path
       is kept.
   * - F22
     - A floor of about 1,115 ps for the AXI4-Lite paths was a slack taken
       for a floor.
     - Low
     - The plan gives 190 ps and 55 ps on each side of the mid-period edge,
       of which run r29 used about 170 ps.
     - Run r35: the AXI4-Lite group misses by 61.9 and 69.6 ps at runs A
       and B and meets by 383.5 ps at run C.
   * - F23
     - The fast grade's limits carry no outline goal.
     - Low
     - The goal joins them when version 3.0 starts, from the trial's cell
       area at 52%.
     - Sign-off ``goals`` of the fast grade: the die-area goal of at most
       22,700 um² passed with 22,473 um² in run r40 (471 rows of 3,085
       sites) and with 22,391 um² in run r41 (470 rows of 3,080 sites).
   * - F24
     - The SLVT share of run r29 was counted over logic cells, and the
       limit counts instances.
     - Low
     - Shares are stated with what they count.
     - Run r35 gives SLVT over all standard cells (17.5%, 20.5% and 19.7%),
       and ``make vt_mix`` on each layout. From version 3.0 ``make vt_mix``
       states the share of logic cells, of placed instances without fill
       and decap, and of all instances, and judges the first, the largest
       (run r39: 21.2%, 19.7% and 9.9% on the layout on 471 rows, and
       17.3%, 16.0% and 7.9% on the final layout on 470 rows).

Versions 3.0 and 3.1: faults of the RTL of both grades
------------------------------------------------------

The whole sign-off of the 1.0 GHz grade found F25 in the RTL of version 2.2,
and a workload of primitives larger than the ring found F26. Version 3.1
mends both in the RTL that the two grades share.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Fault
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F25
     - The AXI4-Lite ready and valid outputs are ``clk_axi`` flip-flops,
       and the block reset stops ``clk_axi`` after L+1 or L+2. At power-up
       no ``clk_axi`` edge need come before it stops, so the flip-flops keep
       their power-up value until E+3, against the rule that they are low
       while the reset holds (and, for ``bvalid`` and ``rvalid``, the
       AXI4-Lite rule for a slave in reset). Found by the sign-off
       command's gate-level runs of the 1.0 GHz grade's synthesized netlist
       in run r40 (seed 2: ``awready`` and ``wready`` high at cycles 2 to 6).
       The RTL runs and the 880 MHz grade's netlists pass only because
       their flip-flops power up otherwise.
     - High
     - Fixed in version 3.1: a core-clock flip-flop gates every AXI4-Lite
       output, closing them from L+2 until the first ``clk_axi`` edge after
       release whatever state the flip-flops powered up in (interface,
       sections Clocks and Resets).
     - ``make power-up-starts`` (256 random starts), ``make reset-xcheck``
       with its clock gate that passes no edge on an unknown enable, and the
       sign-off's gate-level runs of both grades (runs r43 and r44).
   * - F26
     - Under ring pressure the ring-head rule closed the four slots at the
       ring head, and a head slot closed in cycle t leaves the ring count at
       t+3, so the rule freed four slots in three cycles while the lanes
       allocate two a cycle. A primitive larger than the ring ran at 0.69
       of the rated throughput (full-screen triangles), and random streams
       of stamps with primitives of a few hundred quads at 0.77.
     - High
     - Fixed in version 3.1: the eight slots at the ring head close (the
       plan, Ring pressure, derives the size).
     - The workload's full-screen triangles (1.000) and the eight-slot
       ``slot_head_pressure`` walk.
