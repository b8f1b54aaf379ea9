r32: proofs of the surviving mutants
=====================================

The equivalence checker had left the entry-validity mutants undecided on
the RTL of releases 1.2 and 1.3 (run r21). ``make mutant-proofs`` was run
again on the RTL of version 2.0 (unchanged since 2aa8313), with 900 s a way and two
threads::

    Mutant v20_23: version 2.0, entry_322_held.patch, top fmu_pipe, 900 s for each direction
      original netlist against mutant RTL
        INCONCLUSIVE (exit 2): budget-exhausted ... at 678 s; no-proof ...
      mutant netlist against original RTL
        INCONCLUSIVE (exit 2): budget-exhausted ... at 677 s; no-proof ...
    Mutant v20_106: version 2.0, group_19_tile_end.patch, top fmu_pipe, 900 s for each direction
        INCONCLUSIVE (exit 2) both ways (715 s and 727 s)
    MUTANT PROOFS FAIL: a proof ended other than equivalent

The checker failed at this step again, so the open formal tools stand in
for it (*Fragment merging unit test plan*, section Proofs of the surviving
mutants). Every proof below has a time limit, and only a proof that ends
as expected counts.

Entry validity
--------------

``make validity-proofs`` (``formal/run_proofs.py``) took 1,635 s with two
``sby`` runs at a time, all with ``smtbmc`` and Yices. It works on
``fmu_pipe`` with the scoreboard macros cut at their pins and the clock
gates modelled as enable flops.

.. list-table::
   :header-rows: 1
   :widths: 44 10 20 26

   * - Proof
     - Depth
     - Time
     - Result
   * - Invariant and lane form, slots 0 to 255 (256 runs, position 0 exempt)
     - k = 1
     - 9.0 s to 14.1 s each
     - pass, all 256
   * - Miter, default mutant 23 (entry 322 held)
     - k = 1
     - 21.0 s
     - pass
   * - Miter, default mutant 106 (no tile-end load of group 19)
     - k = 1
     - 21.2 s
     - pass
   * - Miter, mutant 32 of release 1.2 (entry 101 set by lane 1)
     - k = 1
     - 19.3 s
     - pass
   * - Bad input, entry 322 held at 0: invariant
     - BMC 14
     - 137.7 s
     - fails at step 11, as it must
   * - Bad input, entry 322 held at 0: miter
     - BMC 14
     - 25.4 s
     - fails at step 11, as it must
   * - Invariant without the position 0 exemption, slot 1 (not counted)
     - k = 1
     - 12.7 s
     - undecided
   * - Miter with every validity bit set (not counted)
     - k = 1
     - 15.6 s
     - undecided

``--seed 6`` mutant 2 (entry 507 held, the same form as mutant 23) was
added to the runner after that run and proved alone with
``--only miter_m507``: pass in 26.1 s.

The invariant over all 256 slots in one induction timed out at 900 s, and
16 slots at 1,200 s, so each slot is proved in a run of its own with the
merge-stage count lemma. The form without the exemption of position 0 is
not inductive with the ring head free, and the miter with every validity
bit set fails induction on the same state. So it is not proved that the
validity bits never change an output. A larger cut with the retirement and
the dispatch credits, and lemmas on the ring count, the retirement
pointers, the credits and each slot's place in the ring, timed out at
900 s and is not part of the target.

With the validity read taken out of the merge stage by a ``sed`` edit
(``entry_ok`` without ``entry_valid``), the reset X check still passed (67
cycles from edge 3). The bits are therefore not what keeps unwritten
scoreboard words out of that check.

Slot table steering
-------------------

``make slot-table-proof`` (``formal/slot_table_equiv.sh``) compares
``fmu_slot_table`` with a copy that carries ``--seed 7`` mutant 96 as a
source patch (lane 0 steers its close into word 0 of ``rotated_close`` in
every cycle), with the registers matched by name and the gated flops as
enable flops. Yosys's ``equiv_simple`` proved all 7,440 matched points (the
outputs and every register's next value) in 43 s. The control patch, in
which lane 1 overrides word 0 in every cycle, left 128 close bits unproved,
and the script fails it when it is asked to prove it equal (53 s).

Route stage and flush request
-----------------------------

``formal/route_proofs.py`` (``make route-proofs``) writes a miter of two
copies of ``fmu_pipe`` for the route mutants and of two whole blocks for
the flush mutant, with the scoreboard and pending-buffer macros replaced by
read-data models whose words are shared only for reads that match in both
copies. The mutations were read from the mutated netlists of the draws
(``--seed 4`` mutant 30: port lane 2's bank compare true for bank 0;
``--seed 5`` mutant 4: bank 2's read enable set after lanes 0 and 1).
The runner was run part by part with ``--only``.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Proof
     - Engine, depth
     - Time
     - Result
   * - ``--seed 4`` mutant 30, ``fmu_pipe``
     - smtbmc Yices, 1
     - 1,202 s
     - undecided (time limit)
   * - ``--seed 5`` mutant 4, ``fmu_pipe``
     - smtbmc Yices, 1
     - 1,202 s
     - undecided (time limit)
   * - ``--seed 6`` mutant 1, ``fmu_pipe``
     - smtbmc Yices, 1
     - 1,202 s
     - undecided (time limit)
   * - ``--seed 6`` mutant 1, ``fmu_pipe``
     - abc pdr
     - 315 s, stopped
     - undecided
   * - ``--seed 3`` mutant 17, ``fmu``, with the ``axi_aresetn`` rule
     - smtbmc Yices, 1
     - 1,802 s
     - undecided (time limit)
   * - Control: lane 0 of the route stage valid after reset
     - abc bmc3, 12
     - 213 s
     - fails at step 1 on ``pipe_empty``, as it must
   * - Control: bank 1 read at a wrong address
     - abc bmc3, 16
     - 902 s
     - no trace up to step 12, time limit
   * - Control: flush mutant without the ``axi_aresetn`` rule
     - abc bmc3, 24
     - 902 s
     - no trace up to step 15, time limit

The base cases of the four proofs passed. Their induction steps, one query
over about 30,000 cells for two whole pipelines, did not finish. None of
the four mutants is decided, so they stay survivors with their arguments,
and ``make route-proofs`` fails as it stands. Two of the three controls
were not seen to fail within their limits, so the bank and flush miters
are not shown to catch a bad input.

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Survivors of run r31 not caught by the cases of run r33
     - Outcome
   * - default 23 and 106, ``--seed 6`` 2 (entry validity held)
     - proved equal
   * - ``--seed 7`` 96 (slot table steering)
     - proved equal
   * - ``--seed 4`` 30, ``--seed 5`` 4 (extra scoreboard reads)
     - miters undecided, listed with their argument
   * - ``--seed 6`` 1 (route tile-end reset value)
     - miter undecided, listed with its argument
   * - ``--seed 3`` 17 (flush request without ``~axi_hold``)
     - miter undecided, listed with its argument
   * - ``--seed 2`` 5 and ``--seed 6`` 17 (pending-buffer write clock),
       ``--seed 3`` 8 (stale queue live flag)
     - no proof run, listed with their argument
