r21: equivalence checks of the validity survivors and a write-queue case
=========================================================================

Sign-off's mutants check passes on versions 1.2 and 1.3, but seven mutants of
version 1.2 logic survive its draws: 22, 32 and 105 (``signoff run
signoff/fmu.toml --only mutants``), 23 and 106 (``fmu_eco``, default draw),
and 20 and 96 (``fmu_eco``, ``--seed 1``). The draws were repeated and gave
the same survivors::

    note: survivor 22 (all): rtl/fmu_merge.sv:255: u_pipe.u_merge.g_entry[20].valid_word[2] stuck at 1 in 'entry_valid_next[p] = 1'b0;'
    note: survivor 32 (all): bit 101 of 'entry_valid_next[position[i]] = 1'b1' stuck at 1 in 'or'
    note: survivor 105 (control): rtl/fmu_merge.sv:264: u_pipe.u_merge.tile_close[1] stuck at 0 in 'pass && tile_close[...]'
    note: survivor 20 (all): fmu_pending.sv:82: the value after 'queue_nearly_full <= 1'b0;' stuck at 0
    note: survivor 96 (control): fmu_pq_bank.sv:243: u_pending.g_pair[0].g_side[1].u_bank.read_pointer[0] stuck at 1

Validity mutants
----------------

The earlier argument for the five validity mutants had no proof behind it.
Each mutant was re-created as a patch of ``fmu_merge.sv`` and checked with
``make mutant-proofs`` at ``fmu_pipe``, both ways, 900 s a way. Mutants 105
and 106 turned out to touch validity group 19 alone, and mutant 32 acts only
when lane 1 allocates. All ten checks of the five mutants ended undecided,
with no difference found. Under the pairing of registers by name, the only
point that differs is the mutated validity register or group clock gate
(mutants 22 and 105 shown)::

    diagnosis: points that differ, with registers paired by name or behaviour (1): _29626_[2]:data
    diagnosis: suspect: u_merge.g_entry[20].valid_word[2]$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_R) net _06906_
    diagnosis: no trace: no run was found that reaches a case in which the designs part
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 760 s;
    no-proof no relation between the registers was found

    diagnosis: points that differ, with registers paired by name or behaviour (1): u_merge.g_entry[19].u_gate.u_icg:input

The same job proves the unmutated RTL of versions 1.2 and 1.3 both ways in
22 s to 29 s, and refutes mutant 3 (a write-index bit) in about 60 s at
``waddr_in[0]`` of bank 3 in frame 20. Mutant 27, a real difference that
needs three runs to show, also ended undecided after 600 s, so an undecided
check shows nothing. The needed invariant (an open slot's position has its
validity bit set) is stated in the test plan with the reasons why the RTL
keeps it. The checker's hint format for such an invariant is not documented
on this machine, so it was not given one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before
     - After
   * - Validity mutants with a proof of equivalence
     - none run
     - 0 of 5 (10 checks undecided)
   * - Controls of the job
     - none
     - 2 proved, 1 refuted, 1 undecided
   * - ``make mutant-proofs`` on the five survivors
     - no target
     - fails, as it must while a check is undecided

Write-queue mutants
-------------------

No run filled a pending-buffer write queue past its nearly-full level. The
new step ``write_queue`` merges 160 quads into their slots, twenty in a row
into each macro, two a run, with no allocation. It passes on the RTL of
version 1.4 (the merge stage waits 28 cycles) and fails on both mutants,
applied by hand to a copy of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - RTL
     - ``tile_end`` alone
     - ``tile_end``, then ``write_queue``
   * - Version 1.4
     - pass
     - pass
   * - Mutant 20
     - pass
     - fail, 20 errors
   * - Mutant 96
     - pass
     - fail, 13 errors

::

    [2746] ERROR merge stage never waited on a full write queue
    [2751] ERROR record valid 1 merged 0 tile 0 q(0,5) coverage 000f ...: merged 0, the case requires 1

The step was first shown after ``tile_end`` on a copy of the bench that
did not yet accept ``STATUS`` bit 27. In the bench of version 1.4 it follows
``collide`` (``+test=collide +then=write_queue`` in
``eco/design_metal.json``), where both mutants fail it (20 and 10 errors).

Sign-off's draws with the step
------------------------------

With the step in the bench, ``signoff run signoff/fmu_metal.toml --only
lock,design,bench,coverage,mutants`` (out folder /var/cache/so_metal_func2)
passed with the bench at 12 of 12, coverage 100% and 99.35%, and mutants 29
of 30 and 19 of 20 (survivors 23 and 106). The ``--seed 1`` draw
(/var/cache/so_metal_func2_s1) now catches 30 of 30 and 20 of 20: mutants 20
and 96 no longer survive.

Not checked
-----------

* The step was run in Verilator alone, not in the simulator's four-state
  mode. Sign-off's gate-level runs of the whole run r23 include it.
* No equivalence proof exists for mutants 22, 23, 32, 105 and 106.
