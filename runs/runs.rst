Runs
====

One row for each flow run that decided something. Slack is setup at SS
with 5% OCV and 35 ps of uncertainty on ``clk``: the flow's own timer with
ideal clocks before the clock tree, and sign-off's extracted figure after
routing. Hold is the worst of SS and FF. Overflow is the
global router's estimate where the run reached it. Area is standard-cell
and tap area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - 5a5b987
     - detailed placement
     - -27.4
     - -1064
     - not run
     - 1,352 gcell edges over the derated capacity (trial route)
     - not run
     - 12,079
     - ``r01_first_placement.rst``
   * - r02
     - ab0dc54
     - GDS, whole sign-off
     - +27.7
     - 0
     - +8.4
     - 2 gcell edges
     - 0 router, 105 deck markers in 64 of 320 windows
     - 12,628
     - ``r02_first_full_pass.rst``
   * - r03
     - e70c9f8
     - GDS, whole sign-off
     - +36.7
     - 0
     - -24.4
     - 0
     - 0 router, 0 deck markers in 64 of 320 windows
     - 12,508
     - ``r03_grid_and_deck_fixes.rst``
   * - r04
     - 7553c22
     - global route (trial, two lanes)
     - +15.5 (placement)
     - not read
     - not run
     - 1 gcell edge
     - not run
     - not read
     - ``r04_two_lane_trial.rst``
   * - r05
     - c61b970
     - routed layout of r03 with the hold ECO, ``slack`` only
     - +27.5
     - 0
     - +2.9
     - 2 gcell edges (routed with 2 allowed by hand)
     - not run
     - not read
     - ``r05_hold_repair.rst``
   * - r06
     - 327f7aa, 6a9ea02
     - GDS of trial builds, ``ir`` only
     - not read
     - not read
     - not read
     - 2 gcell edges (327f7aa), 0 (6a9ea02)
     - not run
     - not read
     - ``r06_grid_third_attempt.rst``
   * - r07
     - 6a9ea02
     - GDS, whole sign-off
     - +16.5
     - 0
     - +6.9
     - 0
     - 0 router, 9 deck markers (``V5.M5.EN.1``)
     - 8,859.6
     - ``r07_two_lane_signoff.rst``
   * - r08
     - 0ffdbe9
     - GDS, whole sign-off, views
     - +30.7
     - 0
     - +4.7
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 8,863.0
     - ``r08_release_candidate.rst``
   * - r09
     - 7543820 (``v1.0``)
     - GDS, whole sign-off, views, from a clean clone
     - +30.7
     - 0
     - +4.7
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 8,863.0
     - ``r09_release.rst``
   * - r10
     - 8e86994 (trial D); trials A to C, E and F from working states before it
     - GDS of trial builds, ``ir`` only
     - not read (flow's timer +6.6 to +22.6)
     - not read
     - not read
     - 0 in every trial
     - not run
     - not read
     - ``r10_grid_fourth_attempts.rst``
   * - r11
     - 8e86994
     - GDS, whole sign-off, views
     - +18.3
     - 0
     - +7.4
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 8,813.1
     - ``r11_release_candidate.rst``
   * - r12
     - edbcc72
     - GDS, whole sign-off, views, from a clean clone
     - +18.3
     - 0
     - +7.4
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 8,813.1
     - ``r12_release.rst``
   * - r13
     - from edbcc72 to 62de1b0 and working states of the flow before 50b0fd5
     - clock tree of each trial; GDS of t27, t31 to t34; ``slack``, ``power``, ``ir`` of t31 and t32
     - t32 +19.8 (flow's timer +5.1 to +23.1 over the trials)
     - 0
     - t32 +2.8
     - 0, but one gcell edge in t22 and t31
     - not run
     - not read
     - ``r13_power_recovery_trials.rst``
   * - r14
     - 950a50a
     - GDS, whole sign-off, views
     - +23.7
     - 0
     - +4.2
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 8,674.0
     - ``r14_release_candidate.rst``
   * - r15
     - a5bbbd9
     - GDS, whole sign-off, views, from a clean clone
     - +23.7
     - 0
     - +4.2
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 8,674.0
     - ``r15_release.rst``
   * - r16
     - e2c72f4
     - bench, coverage and mutants of version 1.2 (no layout)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - ``r16_mutant_tests.rst``
   * - r17
     - 9769b6b to c1b6f77 and working states of the ECO
     - ECO rounds on the layout of version 1.2, GDS of each; ``equiv``, ``frozen``, ``structure``, the layout checks and ``slack``
     - round 5 +23.0, round 6 +20.1 (global route: -547.1 in round 1 to +4.7)
     - 0
     - round 5 +3.9, round 6 +4.4
     - 0 (33 gcell edges over the adjusted capacity with free tracks)
     - 0 router, 0 deck markers beyond a stock block's
     - 8,759.3
     - ``r17_flush_eco.rst``
   * - r18
     - 5e7fd52
     - ECO layout and GDS, whole sign-off of ``fmu_eco``, own checks, views
     - +20.1
     - 0
     - +4.4
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 8,759.3
     - ``r18_eco_signoff.rst``
   * - r19
     - 7c67ca7
     - GDS of both versions, whole sign-off of ``fmu`` and ``fmu_eco``, views, from a clean clone
     - +20.1 (version 1.3), +23.7 (version 1.2)
     - 0
     - +4.4 (version 1.3), +4.2 (version 1.2)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 8,759.3
     - ``r19_release.rst``
   * - r20
     - 1b6f3ad
     - bench of version 1.4 on the patched RTL: ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r20_dispatch_held_bench.rst``
   * - r21
     - 8ad797d
     - equivalence checks of the surviving mutants, the write-queue case, ``mutants`` with ``--seed 1``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r21_mutant_proofs.rst``
   * - r22
     - e3a2586
     - metal-only round on the layout of version 1.3, GDS; partial and whole sign-off of ``fmu_metal`` before the bench was final, own checks, views
     - +20.1 (global route of the new path: +85.1)
     - 0
     - +4.6
     - 0 (incremental)
     - 0 router, 0 deck markers beyond a stock block's
     - 8,759.3
     - ``r22_metal_round.rst``
   * - r23
     - 8ad797d
     - whole sign-off of ``fmu_metal`` with ``--record``, own checks
     - +20.1
     - 0
     - +4.6
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 8,759.3
     - ``r23_metal_signoff.rst``
   * - r24
     - a9e5ae2
     - GDS of all three versions, whole sign-off of ``fmu``, ``fmu_eco`` and ``fmu_metal``, views, from a clean clone
     - +20.1 (version 1.4), +20.1 (version 1.3), +23.7 (version 1.2)
     - 0
     - +4.6 (version 1.4), +4.4 (version 1.3), +4.2 (version 1.2)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 8,759.3
     - ``r24_release.rst``
   * - r25
     - 2aa8313
     - bench, coverage and mutants of the folded RTL (no layout)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r25_folded_rtl_function.rst``
   * - r26
     - 2aa8313
     - clock tree, synthesis trial with both resets named
     - +7.7 (flow, trial), +3.3 (baseline)
     - 0
     - -14.8 (flow, trial, before the routed hold ECO)
     - not run
     - not run
     - not run
     - ``r26_sync_reset_gating.rst``
   * - r27
     - 2aa8313
     - GDS with spare cells, outline of version 1.4
     - +12.3 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - 0 router
     - not read
     - ``r27_spare_cells.rst``
   * - r28
     - 2aa8313
     - global route of trials T1 to T6 with their stage drop
     - +11.2 (flow, T1)
     - 0
     - not read
     - 0 (T2 after the M5 reserve; 1 edge before)
     - not run
     - not read
     - ``r28_drop_trials.rst``
   * - r29
     - abed49d
     - whole sign-off of version 2.0 with ``--record``, own checks, views
     - +21.1
     - 0
     - +10.4
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 8,568.0
     - ``r29_signoff.rst``
   * - r30
     - ca6bd5c
     - GDS, whole sign-off and own checks, views, from a clean clone
     - +21.1
     - 0
     - +10.4
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 8,568.0
     - ``r30_release.rst``
   * - r31
     - ba43775
     - mutant draws ``--seed 2`` to ``--seed 6`` on the bench of version 2.0 (no layout)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r31_mutant_draws.rst``
   * - r32
     - a906977
     - property proofs of the surviving mutants with the open formal tools, and the equivalence checks of version 2.0 (no layout)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r32_mutant_proofs.rst``
   * - r33
     - ff4148f
     - lock, design, bench and coverage of the bench of version 2.1, and its eight mutant draws (no layout)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r33_bench_cases.rst``
   * - r34
     - 29cd5f2
     - GDS, whole sign-off and own checks, views, from a clean clone (release of version 2.1)
     - +21.1
     - 0
     - +10.4
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 8,568.0
     - ``r34_release.rst``
   * - r35
     - e7ce68d, 687dd3c
     - global route of the 1.0 GHz grade, runs A and B (RTL of version 2.1) and C (RTL of version 2.2); path groups at SS
     - A -61.9, B -69.6, C -12.8 (at 1,000 ps)
     - A -887.5, B -762.9, C -92.6 (sum of the groups that miss)
     - not run
     - 0 gcell edges in each
     - not run
     - not recorded
     - ``r35_fast_trials.rst``
   * - r36
     - 966937e
     - lock, design, bench and coverage of the bench of version 2.2, and its eight mutant draws (no layout)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r36_bench_resets.rst``
   * - r37
     - 19ece13
     - GDS, whole sign-off and own checks, views (version 2.2 on the outline of 470 rows of 3,079 sites)
     - +43.2
     - 0
     - +10.9
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 8,657.3
     - ``r37_signoff.rst``
   * - r38
     - 017929a
     - GDS, whole sign-off and own checks, views, from a clean clone (release of version 2.2)
     - +43.2
     - 0
     - +10.9
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 8,657.3
     - ``r38_release.rst``
   * - r39
     - 872c508, 8020f44
     - GDS, own checks, views (1.0 GHz grade: gate, power and outline trials; final layout on 470 rows of 3,080 sites)
     - +43.6 (path groups on the flow's SPEF)
     - 0
     - +12.0 (flow's timer, FF)
     - 0 gcell edges
     - 0 router
     - 9,000.3
     - ``r39_fast_layout.rst``
   * - r40
     - 8e55f48
     - GDS, whole sign-off of ``fmu_fast`` (layout on 471 rows of 3,085 sites; gate-level runs fail, F25)
     - +39.4
     - 0
     - +9.9
     - 0 gcell edges
     - 0 router, 0 deck markers beyond a stock block's
     - 9,129.9
     - ``r40_fast_signoff_first.rst``
   * - r41
     - 8020f44
     - GDS, whole sign-off of ``fmu_fast``, own checks, views (final layout on 470 rows of 3,080 sites)
     - +53.0
     - 0
     - +10.5
     - 0 gcell edges
     - 0 router, 0 deck markers beyond a stock block's
     - 9,000.3
     - ``r41_fast_signoff.rst``
   * - r42
     - 83e8d36
     - GDS of both levels, whole sign-off of each and own checks, views, from a clean clone (release of version 3.0)
     - +43.2 (``fmu``), +53.0 (``fmu_fast``)
     - 0
     - +10.9, +10.5
     - 0 gcell edges
     - 0 router, 0 deck markers beyond a stock block's
     - 8,657.3; 9,000.3
     - ``r42_release.rst``
   * - r43
     - df39a6d
     - GDS, whole sign-off of ``fmu``, own checks, views (version 3.1: ring-head window of eight, AXI4-Lite outputs closed through the block reset)
     - +41.3
     - 0
     - +9.3
     - 0 gcell edges
     - 0 router, 0 deck markers beyond a stock block's
     - 8,629.3
     - ``r43_signoff.rst``
   * - r44
     - df39a6d
     - GDS, whole sign-off of ``fmu_fast``, own checks, views (version 3.1)
     - +52.4
     - 0
     - +10.8
     - 0 gcell edges
     - 0 router, 0 deck markers beyond a stock block's
     - 8,811.3
     - ``r44_fast_signoff.rst``
   * - r45
     - 6908c98
     - GDS of both levels, whole sign-off of each and own checks, views, from a clean clone (release of version 3.1)
     - +41.3 (``fmu``), +52.4 (``fmu_fast``)
     - 0
     - +9.3, +10.8
     - 0 gcell edges
     - 0 router, 0 deck markers beyond a stock block's
     - 8,629.3; 8,811.3
     - ``r45_release.rst``
   * - r46
     - 820dceb
     - lock, design, bench, coverage and mutants of both levels with the bench case ``slot_pressure_edge``, and the bench on copies of the RTL with the ring pressure levels moved (no layout)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r46_pressure_edge.rst``
   * - r47
     - 0a75bb5
     - GDS of both levels, whole sign-off of each and own checks, from a clean clone (version 3.1 with the bench case ``slot_pressure_edge``)
     - +41.3 (``fmu``), +52.4 (``fmu_fast``)
     - 0
     - +9.3, +10.8
     - 0 gcell edges
     - 0 router, 0 deck markers beyond a stock block's
     - 8,629.3; 8,811.3
     - ``r47_release.rst``
