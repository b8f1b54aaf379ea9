r15: the release run of version 1.2
===================================

A clean clone of commit a5bbbd9 in an empty folder under the cache, with
nothing built. In it, one after the other: ``make signoff`` (the flow from
synthesis to the GDS at 8 threads, the macro power views, the feed points,
the whole sign-off and the project's own layout checks), ``make views`` and
``make test-views``. ``make signoff`` took 39 minutes (21:23 to 22:03 UTC,
2026-12-23), the views about a minute each.

The clone lay outside the project's workspace, where the sign-off command
finds no locked limits to compare, so its ``lock`` check was not applicable
in this run. The whole sign-off of run r14 in the workspace, with the same
``signoff/`` folder but the pending rows, passed ``lock`` (3 of 3 items).

Sign-off
--------

``make signoff`` ended with status 0, the verdict ``SIGNOFF OPEN fmu (not
signed off): 26 passed; open: ir, goals; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``. Every check passed but ``ir`` and the
hold goal, both open on their rows in ``signoff/pending``. ``record``
passed 16 of 16 figures against ``runs/signoff.csv`` (run r14). Excerpt::

    PASS  grid         7 of 7 items passed, 40 s
    PASS  slack        36 of 36 items passed, 288 s
    PASS  routing      6 of 6 items passed, 504 s
    PASS  drc          3 of 3 items passed, 554 s
    OPEN  ir           0 of 2 items passed, 674 s
            fail drop/VDD: 3.7817 % (at most 2.5), 26.5 mV at clkbuf_leaf_72_clk (29.106, 127.71)
            fail drop/VSS: 3.3844 % (at most 2.5), 23.7 mV at hold11952 (2.457, 41.58)
    OPEN  goals        5 of 6 items passed, 0 s
            fail hold_slack_ns: 0.004217 (at least 0.0074)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN fmu (not signed off): 26 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The final DEF has the same checksum as that of run r14, and the figures
repeat: setup +23.7 ps, hold +4.2 ps, 44.38 mW (logic 14.56 mW), 22,658 um²
of die. The project's own checks passed: the design check, the clock
report at SS, TT and FF, the scan shift of all 8 chains and the reset X
check, with utilization, Vt mix and straps as in run r14.

Hand-off views
--------------

``make views`` ended with status 0: GDS layers pass (nothing above M7), the
abstract passes, and the model comparison passes 14 figures at each corner,
the largest difference 0.67 ps of 5.38 allowed (``disp_valid`` clock to
output at SS). ``make test-views`` ended with status 0, each bad input
found.

Not run
-------

``make model`` (the Murphi models) is outside ``make signoff`` and was not
run for this release; the models did not change since version 1.0.
``make stage-power`` is outside ``make signoff``; it ran in the workspace on
run r14's layout (14.70 mW at the clock tree).
