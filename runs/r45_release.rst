r45: release run of version 3.1
===============================

A clean clone of commit 6908c98 (tag ``v3.1``, local) with no build folder,
run as the README gives it::

    make signoff; make views; make test-views; make GRADE=fast views; make GRADE=fast test-views

The whole sequence took 64.8 minutes. ``make signoff`` built and signed off
both levels in turn, each with the project's own checks. The lock check is
not applicable in a clone without the locked copies, as in runs r38 and
r42.

Level ``fmu`` (880 MHz)
-----------------------

The flow rebuilt the final DEF of run r43 (MD5
b5dc1d3c2e2c513042955aadff6c082a)::

    PASS  mutants      2 of 2 items passed, 631 s
            note: survivor 23 (all): rtl/fmu_merge.sv:255: ...
            note: survivor 106 (control): rtl/fmu_merge.sv:264: ...
    OPEN  ir           0 of 2 items passed, 678 s
            fail drop/VDD: 4.4519 % (at most 2.5), 31.2 mV at rebuffer3697 (142.236, 24.57)
            fail drop/VSS: 5.7536 % (at most 2.5), 40.3 mV at clkbuf_leaf_9_clk (17.118, 11.88)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN fmu (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, levels, faults

Setup +41.3 ps, hold +9.3 ps, power 44.60 mW, die 22,384 um², as in run
r43; mutants 29 of 30 and 19 of 20 with the reset run's new start. Own
checks: cell and strap checks passed, scan shift through all eight chains,
reset X check PASS.

Level ``fmu_fast`` (1.0 GHz)
----------------------------

The flow rebuilt the final DEF of run r44 (MD5
e8c8159a113c5803c06fb09404c033a5)::

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 5.6244 % (at most 2.5), 39.4 mV at rebuffer3718 (91.8, 125.01)
            fail drop/VSS: 4.1917 % (at most 2.5), 29.3 mV at _78605_ (17.361, 16.2)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN fmu_fast (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, levels, faults

Setup +52.4 ps, hold +10.8 ps, power 50.11 mW, die 22,391 um², as in run
r44; mutants 29 of 30 and 19 of 20, where run r44 had 28 of 30 before the
reset run's new start. Own checks as for ``fmu``, all passed.

Views
-----

``make views`` and ``make test-views``: 14 figures at each corner within 1%
or 0.5 ps (largest 0.34 ps of 5.47 allowed), GDS with no geometry above M7,
the abstract passed, each bad input found. ``make GRADE=fast views`` and
``test-views``: the same checks passed (largest 0.64 ps of 3.83 allowed).

Not in this run
---------------

CI, ``make reset-window-proof`` and ``make power-up-starts``, which are not
part of ``make signoff``, ran in CI on clean clones of af12b22 (the reset
window proof failed there on a harness that lacked the new port) and of
8afe74f, where every step passed (8 passed, 0 failed, 6.5 minutes). The
commits after 6908c98 change the proof's harness, the README, the review
table, the test plan, the integration notes, the layout pictures and the
records; the RTL, bench, constraints, flow, sign-off settings and the
specification are those of 6908c98.
