r34: release run of version 2.1
===============================

``make signoff`` ran from a clean clone of commit 29cd5f2 (tag v2.1, local)
in a build folder of its own, at 8 threads, then ``make views`` and ``make
test-views``. It took 31.4 minutes for the layout, the whole sign-off and
the project's own checks.

The RTL and the flow are those of version 2.0, and the flow rebuilt the
layout with the final DEF of run r29 (MD5
be9846b20e78540a718a12f79710f862). Sign-off repeated run r29, now with the
bench of version 2.1 in its bench, coverage, mutant and gate-level checks::

    PASS  bench        15 of 15 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  gatesim      24 of 24 items passed, 460 s
    OPEN  ir           0 of 2 items passed, 545 s
            fail drop/VDD: 3.8876 % (at most 2.5), 27.2 mV at clkbuf_leaf_60_clk (42.012, 126.63)
            fail drop/VSS: 4.2753 % (at most 2.5), 29.9 mV at _58286_ (13.959, 17.82)
    PASS  mutants      2 of 2 items passed, 559 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=44.235 ... setup_slack_ns=0.021058 hold_slack_ns=0.010399 ...
    SIGNOFF OPEN fmu (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, levels, faults

``lock`` is not applicable in the clone, which has no locked copy beside
it. In the workspace, ``--only lock,design,bench,coverage,mutants`` on the
same commit passed: lock 0 of 3 files changed, bench 15 of 15 items,
coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20 with
the survivors 23 and 106, which run r32 proves equal.

The own checks passed (cells, straps, design, clocks at SS, TT and FF,
scan shift through 8 chains, the reset X check). The views were written
one corner a session and passed their checks at SS, TT and FF, with the
largest model difference 0.91 ps of 5.07 allowed (SS ``disp_valid``), as
in run r29. ``make test-views`` found each of its three bad inputs.

CI (``.ci/run``) passed from a clean clone of the same commit with an empty
HOME, beside the release run: 5 passed, 0 failed, 368 s.
