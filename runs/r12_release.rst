r12: the release run of version 1.1
===================================

A clean clone of commit edbcc72 in an empty folder under the cache, with
nothing built. In it, one after the other: ``make signoff`` (the flow from
synthesis to the GDS at 8 threads, the macro power views, the feed points,
the whole sign-off and the project's own layout checks), ``make views`` and
``make test-views``. ``make signoff`` took 33 minutes (16:41 to 17:14 UTC,
2026-12-23), beside a CI run of the same commit for its first 8 minutes.

The clone lay outside the project's workspace, where the sign-off command
finds no locked limits to compare, so its ``lock`` check was not applicable
in this run. The whole sign-off of run r11 in the workspace, with the same
``signoff/`` folder, passed ``lock`` (2 of 2 items).

Sign-off
--------

``make signoff`` ended with status 0, the verdict ``SIGNOFF OPEN fmu (not
signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna,
rebuilt, levels, faults``. Every check passed but ``ir``, which is open on
its row in ``signoff/pending``. ``record`` passed 16 of 16 figures against
``runs/signoff.csv`` (run r11). Excerpt::

    PASS  grid         7 of 7 items passed, 39 s
    PASS  slack        36 of 36 items passed, 290 s
    PASS  routing      6 of 6 items passed, 404 s
    PASS  drc          3 of 3 items passed, 512 s
    OPEN  ir           0 of 2 items passed, 635 s
            fail drop/VDD: 4.6951 % (at most 2.5), 32.9 mV at clkbuf_leaf_184_clk (92.718, 127.71)
            fail drop/VSS: 4.5136 % (at most 2.5), 31.6 mV at _070189_ (16.659, 110.7)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN fmu (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The final DEF has the same checksum as that of run r11, and the figures
repeat: setup +18.3 ps, hold +7.4 ps, 50.2 mW, 22,658 um² of die. The
project's own checks passed: utilization 55.3%, SLVT 5.5%, straps M6 21.0%
and M7 23.8% with nothing above M7, the design check, the clock report at
SS, TT and FF, the scan shift of all 8 chains and the reset X check.

Hand-off views
--------------

``make views`` ended with status 0: GDS layers pass (nothing above M7), the
abstract passes, and the model comparison passes 14 figures at each corner,
the largest difference 0.83 ps of 4.96 allowed (``disp_data[128]`` clock to
output at SS). ``make test-views`` ended with status 0, each bad input
found.

Not run
-------

``make model`` (the Murphi models) is outside ``make signoff`` and was not
run for this release; the models did not change since version 1.0.
