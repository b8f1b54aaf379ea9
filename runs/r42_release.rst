r42: release run of version 3.0
===============================

A clean clone of commit 83e8d36 (tag ``v3.0``, local) with no build folder,
run as the README gives it::

    make signoff; make views; make test-views; make GRADE=fast views; make GRADE=fast test-views

``make signoff`` built and signed off both levels in turn, each with the
project's own checks. The lock check is not applicable in a clone without
the locked copies, as in run r38.

Level ``fmu`` (880 MHz)
-----------------------

The flow rebuilt the final DEF of version 2.2 (MD5
7246ad53a5ac6ef61844261876b6cf65, as in runs r37 and r38)::

    OPEN  ir           0 of 2 items passed, 627 s
            fail drop/VDD: 4.2969 % (at most 2.5), 30.1 mV at clkbuf_leaf_175_clk (92.124, 127.17)
            fail drop/VSS: 4.6283 % (at most 2.5), 32.4 mV at clkbuf_leaf_17_clk (17.118, 115.02)
    SIGNOFF OPEN fmu (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, levels, faults

Setup +43.2 ps, hold +10.9 ps, power 44.43 mW, die 22,384 um², as in run
r37. Own checks: cell check and strap check passed, clocks at SS 240.2 ps
and 27.4 ps on ``clk``, 227.4 ps and 6.1 ps on ``clk_axi``, scan shift
through all eight chains, reset X check PASS.

Level ``fmu_fast`` (1.0 GHz)
----------------------------

The flow rebuilt run r41's final DEF (MD5
e8de5a6637a02d214ec0f83276275d12)::

    OPEN  gatesim      0 of 24 items passed, 490 s
    PASS  power        3 of 3 items passed, 554 s
    OPEN  ir           0 of 2 items passed, 600 s
            fail drop/VDD: 5.1536 % (at most 2.5), 36.1 mV at _55342_ (78.786, 125.55)
            fail drop/VSS: 4.3646 % (at most 2.5), 30.6 mV at rebuffer6853 (16.983, 96.66)
    PASS  exceptions   3 of 3 items passed, 2120 s
    PASS  constrained  19 of 19 items passed, 2121 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN fmu_fast (not signed off): 27 passed; open: gatesim, ir; not applicable: lock, frozen, antenna, levels, faults

Setup +53.0 ps, hold +10.5 ps, power 50.008 mW, die 22,391 um², as in run
r41; ``record`` found every figure within 2% of run r41's. ``gatesim`` is
open on review row F25, as listed in ``signoff/pending``: every gate-level
run fails at power-up with the ready outputs high while the reset holds.
Own checks: cell check and strap check passed, clocks at SS 313.8 ps and
46.0 ps on ``clk``, 283.0 ps and 4.6 ps on ``clk_axi``, scan shift through
all eight chains, reset X check PASS.

Views
-----

``make views`` and ``make GRADE=fast views`` wrote each grade's views and
passed their checks: GDS with no geometry above M7, the abstract read back
and placed, and 14 model figures at each corner within 1% or 0.5 ps
(largest 0.73 ps of 4.06 allowed for the 880 MHz grade, TT
``disp_data[251]``; 0.41 ps of 3.03 for the 1.0 GHz grade, FF
``disp_data[128]``, both clock to output). ``make test-views`` and ``make
GRADE=fast test-views`` found each bad input. Every step exited 0, and the
whole run took 80.8 minutes.

CI passed with an empty HOME from a clean clone of 83e8d36 beside it (7
passed, 0 failed, 7 minutes 35 seconds).
