r25: the function of version 2.0, the flush and bit 27 in the RTL
==================================================================

Commit 2aa8313 applies the flush patch and the dispatch-held patch of
versions 1.3 and 1.4 to the RTL and bench of version 1.2, as they stood,
and gives ``design.json`` the twelve runs of version 1.4. The partial
sign-off ran on that commit::

    signoff run signoff/fmu.toml --only lock,design,bench,coverage,mutants

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 18 s
    PASS  bench        15 of 15 items passed, 35 s
    PASS  coverage     3 of 3 items passed, 35 s
    PASS  mutants      2 of 2 items passed, 153 s
    figures: bench_quads_per_lane_cycle=1 bench_latency_cycles=9

The lock found 0 of its 8 files changed, with the limits of the released
levels ``fmu_eco`` and ``fmu_metal`` still in ``signoff/`` (finding F11).
The bench logs name the write-queue, flush and dispatch-held cases as run
(F10). The mutant draws were run again with ``--only mutants`` and a seed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Version 1.4 (run r20, patched copy)
     - Version 2.0 (this run)
   * - Throughput, latency
     - 1.000, 9
     - 1.000, 9
   * - Lines, branches
     - 100%, 99.35%
     - 100% (945), 99.35% (306 of 308)
   * - Mutants, default draw
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 23 and 106)
   * - Mutants, ``--seed 1``
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Mutants, ``--seed 7``
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (survivors 21, 29, 96 and 103)

Every mutant of the flush logic and of bit 27 in the three draws is caught.
The two survivors of the default draw are the entry-validity mutants of
version 1.3's draw (23 and 106), whose argument and undecided equivalence
checks are in *Fragment merging unit test plan*, section Mutants. The bench
is locked for this version, so no test was added. Draws ``--seed 2`` to
``--seed 6`` were not run on this commit.
