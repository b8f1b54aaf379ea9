r38: release run of version 2.2
===============================

A clean clone of 017929a (tag ``v2.2``, local) in a folder of its own ran,
at 8 threads::

    make NUM_CORES=8 signoff; make NUM_CORES=8 views; make NUM_CORES=8 test-views

The three took 40.0 minutes together. The flow built every stage from the
committed files, and the final DEF has the MD5
7246ad53a5ac6ef61844261876b6cf65, the same as run r37. The sign-off read::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  crossings    3 of 3 items passed, 120 s
    OPEN  ir           0 of 2 items passed, 626 s
            fail drop/VDD: 4.2969 % (at most 2.5), 30.1 mV at clkbuf_leaf_175_clk (92.124, 127.17)
            fail drop/VSS: 4.6283 % (at most 2.5), 32.4 mV at clkbuf_leaf_17_clk (17.118, 115.02)
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN fmu (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, levels, faults

``record`` compared the run's figures with those that run r37 wrote to
``runs/signoff.csv``, and all 17 agree. ``lock`` is not applicable in a
clone without the locked copy beside it; in the workspace it passed on the
same commit (2 of 2 items). The project's own checks passed as in run r37
(utilization 55.8% routed, SLVT 6.9% of the logic cells, straps 21.4% and
24.0%, clocks at SS, TT and FF, scan shift through 8 chains, the reset X
check). ``make views`` passed at SS, TT and FF, and ``make test-views``
found each of its three bad inputs.

CI (``.ci/run`` with an empty HOME) ran beside it on another clean clone
of the same commit: 6 passed, 0 failed, in 438 s.
