r47: release run with the pressure edge case
============================================

A clean clone of commit 0a75bb5 (version 3.1 with the bench case
``slot_pressure_edge``, run r46) with no build folder and an empty HOME,
run as the README gives it::

    make signoff

The run took 76 minutes, beside the CI run of commit 0cb8b9f for its first
nine minutes. ``make signoff`` built and signed off both levels in turn,
each with the project's own checks. The lock check is not applicable in a
clone without the locked copies, as in runs r38, r42 and r45. The views were
not rebuilt: the bench is not among their inputs, and the final DEFs are
those of run r45.

Level ``fmu`` (880 MHz)
-----------------------

The flow rebuilt the final DEF of runs r43 and r45 (MD5
b5dc1d3c2e2c513042955aadff6c082a)::

    PASS  bench        15 of 15 items passed, 115 s
    PASS  gatesim      24 of 24 items passed, 689 s
    PASS  mutants      2 of 2 items passed, 833 s
    PASS  power        3 of 3 items passed, 850 s
    OPEN  ir           0 of 2 items passed, 914 s
            fail drop/VDD: 4.4519 % (at most 2.5), 31.2 mV at rebuffer3697 (142.236, 24.57)
            fail drop/VSS: 5.7536 % (at most 2.5), 40.3 mV at clkbuf_leaf_9_clk (17.118, 11.88)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN fmu (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, levels, faults

Setup +41.3 ps, hold +9.3 ps, power 44.60 mW, die 22,384 um², as in runs
r43 and r45; mutants 29 of 30 and 19 of 20. The eight gate-level runs of
``overdraw`` (both netlists, four starts each) print ``pressure edge: 240
slots in the ring with 16 free``. Own checks: cell and strap checks passed,
scan shift through all eight chains, reset X check PASS.

Level ``fmu_fast`` (1.0 GHz)
----------------------------

The flow rebuilt the final DEF of runs r44 and r45 (MD5
e8c8159a113c5803c06fb09404c033a5)::

    PASS  bench        15 of 15 items passed, 84 s
    PASS  gatesim      24 of 24 items passed, 483 s
    PASS  power        3 of 3 items passed, 581 s
    PASS  mutants      2 of 2 items passed, 605 s
    OPEN  ir           0 of 2 items passed, 638 s
            fail drop/VDD: 5.6244 % (at most 2.5), 39.4 mV at rebuffer3718 (91.8, 125.01)
            fail drop/VSS: 4.1917 % (at most 2.5), 29.3 mV at _78605_ (17.361, 16.2)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN fmu_fast (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, levels, faults

Setup +52.4 ps, hold +10.8 ps, power 50.11 mW, die 22,391 um², as in runs
r44 and r45; mutants 29 of 30 and 19 of 20. Own checks as for ``fmu``.
