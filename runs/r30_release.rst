r30: release run of version 2.0
===============================

``make signoff`` ran from a clean clone of commit ca6bd5c (tag v2.0, local)
in a build folder of its own, at 8 threads, then ``make views`` and ``make
test-views``. It took 30.7 minutes for the layout, the whole sign-off and
the project's own checks.

The flow rebuilt the layout from the committed files, and the final DEF
has the MD5 of run r29 (be9846b20e78540a718a12f79710f862). Sign-off
repeated run r29::

    OPEN  ir           0 of 2 items passed, 469 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN fmu (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, levels, faults

``lock`` is not applicable in the clone, which has no locked copy beside
it; in the workspace it passed (run r25). The own checks passed (cells,
straps, design, clocks at SS, TT and FF, scan shift through 8 chains, the
reset X check). The views passed their checks at SS, TT and FF, and ``make
test-views`` found each bad input.

CI (``.ci/run``) passed from a clean clone of the same commit with an empty
HOME, beside the release run: 5 passed, 0 failed, 413 s.
