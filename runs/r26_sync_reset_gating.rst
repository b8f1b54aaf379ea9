r26: clock gating of registers with a synchronous reset
=======================================================

Run r13 found that synthesis left every register group with a synchronous
reset on the free clock, and the RTL then put 71 such groups behind the
clock-gate wrapper. This run looks for the cause in the synthesis script and
the flow settings on the frozen RTL of commit 2aa8313, tries the setting that
the cause points to, and measures it at the clock-tree stage on the current
floorplan.

What synthesis gates today
--------------------------

With the settings of commit 2aa8313, synthesis puts 672 gates in front of
8,179 register bits. The synthesis log counts 374 bits with an enable left out
as small sets and 160 (the merge history entries) with a late enable. Six of
the 672 gates hold 72 bits with a synchronous reset (ring head, slot-table
tail, merge primitive, history validity and the route and readback control).
The statement of run r13 therefore no longer holds for the current RTL. A
register with a synchronous reset is gated in this design where its enable is
found.

The groups with a synchronous reset and an enable that stay on the free clock
are listed below (register record of the baseline build). Registers with a
reset that load every cycle, such as the bank pointers and the low counter
bits, have no enable to gate and are left out.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Register group
     - Bits
     - Enable
   * - ``u_counters.snapshots``
     - 224
     - snapshot copy, one enable for all bits
   * - ``u_pending`` bank ``entry_live``
     - 64
     - one enable a bit (push or claim of its entry)
   * - ``u_pipe.u_slot_table.idle_count``
     - 16
     - live group, idle close or count not at its end
   * - ``u_retire.candidate``
     - 16
     - issue
   * - ``u_retire.issue_pair_enable``, ``issue_valid``
     - 5
     - issue
   * - ``u_pipe.u_route.sent``, ``u_reset.release_edges``, intake and
       dispatch skid flags, ``u_reset.axi_reset``
     - 11
     - sets of one to three bits

Cause
-----

The snapshot group is the only large one. Its enable reads the AXI snapshot
request, ``axi_hold`` and ``axi_phase``. No reset input is named in the
synthesis script, and synthesis then takes ``rst_n`` alone as the reset (its
log says so). The synchronous resets of the AXI side (``axi_reset`` behind
``axi_aresetn``) are treated as data: the register record shows the AXI
read data and the configuration registers as plain enable registers, and no
gate in the baseline netlist has an enable that reads an AXI-side register.
A small test module built from the project's reset and divider modules
reproduced this, with the cost test off since the module is small: 32 bits
with a reset and an enable from an AXI-side request stayed ungated, and were
gated once both reset inputs were named.

The fix tried was to name both reset inputs (``rst_n`` and ``axi_aresetn``,
the list that the equivalence job already resets) in the synthesis script.
Synthesis then gates the snapshot group behind 14 gates, which keep the
request term in the data path (ungated only in the AXI phase and while the
AXI side is held). None of the other groups in the table changes. Naming
``rst_n`` alone changes no gate.

The plain forms of run r13
--------------------------

A scratch copy of the RTL, not committed, wrote the entry validity (32 groups
of 16 bits) and the retire closed flags (16 groups of 16 bits) as plain
``if (rst) ... else if (load)`` registers on the core clock. Built alone
(merge, retire or the whole pipeline as the top), synthesis gates all 768
bits. In the whole block it gates none of them, and the log counts them
neither as small nor as late. The synthesis profile shows them lost at the
step that finds enables, before any timing. They stayed ungated with both
resets named, with the script's register policy relaxed, with the cost test off, with
reset gates before the data pins, with a 1,600 ps period and with plain
constraints. In a wrapper of the pipeline, they were lost once the AXI clock
was declared as a generated clock and either the configuration registers sat
on it or the clock-gate wrapper module was kept as a level of hierarchy.
Keeping only the divider level gated the closed flags but not the entry
validity. No setting of the script was found that restores these enables, so
the wrappers stay.

Results
-------

Both runs used the floorplan of ``flow/config.mk`` at commit 2aa8313 and
``NUM_CORES=4``. Power is ``make stage-power`` at the clock-tree stage (the
workload test on the stage's netlist, report at TT). Slack is from the
clock-tree log after repair.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Baseline
     - Both resets named
   * - Inferred clock gates, gated bits
     - 672, 8,179
     - 686, 8,403
   * - Bits with a synchronous reset behind inferred gates
     - 72
     - 296
   * - Synthesis cells, cell area (µm²)
     - 45,166, 9,848.9
     - 44,521, 9,807.0
   * - Setup at the clock tree, slow corner (ps)
     - +3.30
     - +7.73
   * - Hold at the clock tree, fast corner (ps)
     - +10.00
     - −14.78 (``u_reset.aresetn_sampled``)
   * - Hold buffers after the tree
     - 2,105
     - 2,344
   * - Core clock skew at SS (ps)
     - 17.5
     - 22.6
   * - Logic power (mW): sequential, combinational, clock
     - 14.72: 5.16, 5.08, 4.52
     - 14.71: 5.06, 5.03, 4.59

Sequential power falls by 0.10 mW. The clock group grows by
0.07 mW and combinational power falls by 0.05 mW, so the total changes by
0.01 mW, less than these shifts between the two layouts. The hold miss lies
on the ``axi_aresetn`` path to the core clock (see run r13, the
``axi_aresetn`` window): the repair left it because setup on the same path
had no slack to give.

Decision
--------

The setting is not taken into the flow. It gates the snapshot group but
saves no power that can be measured at the clock tree, and it moved the
clock arrivals so that the reset window failed hold at the fast corner. The
synthesis script is unchanged. The 71 wrapper gates in the RTL remain the
only way found to gate the plain-form groups.

Checks
------

* Equivalence of the trial's synthesized netlist to the RTL passed, on a
  copy of the netlist with ``scan_out`` made an internal wire. ``make
  equivalence`` on the netlist as written is refused for the baseline and the
  trial alike, because the reference drops ``scan_out`` and the netlist keeps
  it. The baseline netlist passed the same way.
* ``signoff run signoff/fmu.toml --early`` on the trial's synthesized netlist
  passed (exceptions, constrained, sdc); lock was not applicable in the
  worktree.
* Not run: layout past the clock tree, the hold repair after global route,
  sign-off power and drop, and the gate-level testbench beyond the workload
  run of ``make stage-power`` (which passed on both layouts).
* Flattening the clock-gate wrapper (688 gates for 8,426 bits, area 9,919.2)
  was seen in synthesis only and was not laid out.
