r24: release run of version 1.4
===============================

``make signoff`` ran from a clean clone of commit a9e5ae2 (tag v1.4, local)
with a build folder of its own (86 minutes at 8 threads), then ``make
views``, ``make test-views``, ``make eco-views`` and ``make metal-views``.
``make signoff`` built version 1.2 from the committed files and ran its
whole sign-off and own checks, built the flush ECO on it and ran those of
``fmu_eco``, and then ran the metal-only round on that and those of
``fmu_metal``. A CI run (``.ci/run`` with an empty HOME, from another clean
clone of a9e5ae2) ran beside it: 10 passed, 0 failed, 1,049 s.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Open
     - ``record``
     - Final DEF (MD5)
   * - ``fmu`` (version 1.2)
     - SIGNOFF OPEN, 26 passed
     - ``ir``, version 1.2's hold goal
     - 16 of 16
     - 757a7cd9a42257c2060fa5b4042447c6, as r15
   * - ``fmu_eco`` (version 1.3)
     - SIGNOFF OPEN, 29 passed
     - ``ir``
     - 16 of 16
     - 90680b7fa4207ada8754fd3889caa33b, as r18 and r19
   * - ``fmu_metal`` (version 1.4)
     - SIGNOFF OPEN, 29 passed
     - ``ir``
     - 16 of 16
     - dd679ca19d3fda20ef3149d284ed4e1e, as r22 and r23

Version 1.4 (``signoff/fmu_metal.toml``)::

    Start check: .../build/eco/layout/results/asap7/fmu/base/6_final.def equals the released layout (90680b7fa4207ada8754fd3889caa33b)
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  frozen       7 of 7 items passed, 190 s
    PASS  gatesim      24 of 24 items passed, 421 s
    OPEN  ir           0 of 2 items passed, 539 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=44.401 period_ns=1.136 setup_slack_ns=0.020073 hold_slack_ns=0.004638 ...
    SIGNOFF OPEN fmu_metal (not signed off): 29 passed; open: ir; not applicable: lock, antenna, levels, faults
    Hold compare: pass, no path near the goal got shorter; worst final slack 5.75 ps
    Hold compare: pass, no path near the goal got shorter; worst final slack 1.38 ps
    Bad input 6_final_changed.def found
    Bad input final_shift_shorter.tsv found

The figures equal run r23's: setup +20.1 ps, hold +4.6 ps, power 44.40 mW,
drop 3.78% and 3.38%. The own checks of all three layouts pass (cells,
straps, clocks, scan shift of 8 chains, the reset X check, and for the two
changes the floorplan and chain checks, the start checks and the hold
comparison, each seen to fail on its bad input). The views of the three
layouts pass their checks at SS, TT and FF, and each ``test-views`` finds
its three bad inputs. ``lock`` is N/A in a clone outside the workspace. It
passed in run r23.

Version 1.4 is therefore commit a9e5ae2. It is resolved by the second
condition: ``frozen`` (with base layers) and ``equiv`` pass, and the only
miss of ``fmu_metal`` is the drop of version 1.2, which stands in
``signoff/pending`` with its figure.
