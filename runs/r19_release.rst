r19: release run of version 1.3
===============================

``make signoff`` ran from a clean clone of commit 7c67ca7 (tag v1.3, local)
with an empty HOME and a build folder of its own (60 minutes at 8
threads), then ``make views``, ``make test-views`` and ``make eco-views``
(1 minute). ``make signoff`` built version 1.2 from the committed files,
ran its whole sign-off and own checks, then built the flush ECO on it and
ran the whole sign-off of ``fmu_eco``, its own checks and their tests on
bad inputs.

Version 1.2 (``signoff/fmu.toml``)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN fmu (not signed off): 26 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The open items are those of release run r15 (the drop, and version 1.2's
own hold goal of +7.4 ps against +4.2 ps). Its own checks pass (cells,
straps, clocks, scan shift of 8 chains, reset X check).

Version 1.3 (``signoff/fmu_eco.toml``)::

    Start check: .../build/flow/results/asap7/fmu/base/6_final.def equals the released layout (757a7cd9a42257c2060fa5b4042447c6)
    Flush patch applied to 8 files in /var/cache/rel/build/eco/src
    OPEN  ir           0 of 2 items passed, 556 s
            fail drop/VDD: 3.7817 % (at most 2.5), 26.5 mV at clkbuf_leaf_72_clk (29.106, 127.71)
            fail drop/VSS: 3.3847 % (at most 2.5), 23.7 mV at hold11952 (2.457, 41.58)
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN fmu_eco (not signed off): 29 passed; open: ir; not applicable: lock, antenna, levels, faults
    Scan shift: PASS, 8 chains
    Reset X check: PASS, 67 cycles from edge 3
    Floorplan check: all passed
    Bad input 6_final_changed.def found
    Bad input flush_flop_unchained.tcl found

The ECO's final DEF has the checksum of run r18 (MD5
90680b7fa4207ada8754fd3889caa33b), and its figures equal run r18's: setup
+20.1 ps, hold +4.4 ps, power 44.40 mW, drop 3.78% and 3.38%. The views of
both layouts pass their checks and ``test-views`` (largest model difference
0.67 ps of 5.39 at SS). ``lock`` is not applicable outside the workspace; it
passed in run r18. Frozen passes, equiv passes, and the only miss of version
1.3 is the drop of version 1.2, which stands in ``signoff/pending``.
