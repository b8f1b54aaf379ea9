r16: better tests for the surviving mutants of version 1.2
==========================================================

The bench of version 1.2 was locked during that version, so the seven
mutants that survived run r14's draw got no test then. Once the lock was
lifted, ``signoff run signoff/fmu.toml --only mutants`` on the RTL of commit
62de1b0 drew the same thirty and twenty mutants and the same seven
survivors (22, 26, 32, 90, 102, 105 and 109). The bench of commit e2c72f4
adds four cases, which extend the ``reset``, ``wrap`` and ``overdraw`` runs,
since the sign-off command allows twelve runs and the bench has twelve.

* Mutant 90 (the reset no longer opens the clock gate of slot-flag group
  5): the ``reset`` run opens one slot in every block of 16 slot numbers,
  applies ``rst_n`` alone and then takes every slot number alone. A flag
  that the reset left set sends a record with no quad behind it. The same
  walk from the random power-up values does not catch it, because a random
  closed flag opens that gate by itself.
* Mutants 102 and 109 (the upper half of the owner decode stuck at 0; an
  owner's close no longer marks its slot): the ``wrap`` run closes every
  slot number from both lanes by merges and splits and requires each record
  within 16 cycles of the closing group (13 in the design).
* Mutant 26 (the clock-gate enable of validity group 25 stuck at 1): the
  test plan had called it harmless by construction, which was wrong. An
  always-open gate loads the tile-end clear while the run at the merge
  stage is held, so a held merge ahead of a tile end of its own tile finds
  its entry cleared and splits. The ``overdraw`` run now holds such a run in
  each of the 32 rows with the ring two slots short of full.

Result (``--only design,bench,coverage,mutants``)::

    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r14
     - This run
   * - Mutants caught over all modules (limit 26 of 30)
     - 27 of 30
     - 28 of 30
   * - Mutants caught in control logic (limit 14 of 20)
     - 16 of 20
     - 19 of 20
   * - Coverage, lines and branches
     - 100%, 99.3%
     - 100%, 99.34%
   * - Bench time, twelve runs in Verilator
     - about 1.3 s
     - 1.44 s

Mutants 22, 32 and 105 survive. Each leaves a scoreboard entry valid when it
should be invalid, and a quad uses that bit only when its owner slot is open
and was allocated at its own position, which rewrote the entry. This is an
argument and not a proof: sign-off's own proof did not decide them, and no
equivalence check of the mutated RTL was run. The layout, the RTL and the
sign-off figures of version 1.2 do not change.
