r09: the release run of version 1.0
===================================

A clean clone of commit 7543820 (tag ``v1.0``) in an empty folder under the
cache, with an empty home folder and nothing built. In it, one after the
other: ``make signoff`` (the flow from synthesis to the GDS at 8 threads,
the macro power views, the feed points, the whole sign-off and the
project's own layout checks), ``make views`` and ``make test-views``. The
whole sequence took 34 minutes on this machine (08:25 to 08:59 UTC,
2026-12-23).

The clone lay outside the project's workspace, where the sign-off command
finds no locked limits to compare, so its ``lock`` check was not
applicable in this run. ``signoff run signoff/fmu.toml --only lock`` in the
workspace at the same commit, with its own output folder, passed
(2 of 2 items); the clone's ``signoff/`` folder is identical to it.

Sign-off
--------

``make signoff`` ended with status 0, the verdict
``SIGNOFF OPEN fmu (not signed off): 27 passed; open: ir; not applicable:
lock, frozen, antenna, rebuilt, levels, faults``. Every check passed but
``ir``, which is open on its row in ``signoff/pending``. ``record`` passed
16 of 16 figures against ``runs/signoff.csv`` (run r08). Excerpt::

    PASS  bench        15 of 15 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  lvs          7 of 7 items passed, 226 s
    PASS  slack        36 of 36 items passed, 244 s
    PASS  routing      6 of 6 items passed, 336 s
    PASS  drc          3 of 3 items passed, 379 s
    PASS  mutants      2 of 2 items passed, 446 s
            note: survivor 90 (control): rtl/fmu_merge.sv:252: u_pipe.u_merge.tile_close[1] stuck at 0 ...
            note: survivor 108 (control): rtl/fmu_merge.sv:252: u_pipe.u_merge.tile_close[0] stuck at 0 ...
            note: survivor 109 (control): rtl/fmu_merge.sv:252: u_pipe.u_merge.tile_close[1] stuck at 0 ...
    PASS  power        3 of 3 items passed, 470 s
    OPEN  ir           0 of 2 items passed, 495 s
            fail drop/VDD: 5.6106 % (at most 2.5), 39.3 mV at u_pipe.g_bank[2].u_ram.u_macro (43.046, 19.104)
            fail drop/VSS: 6.0676 % (at most 2.5), 42.5 mV at clkbuf_leaf_234_clk (135.054, 127.44)
            note: static, with ideal supplies: VDD at the 24 points of power.sources; VSS at the 27 points of power.sources
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_quads_per_lane_cycle=1 bench_latency_cycles=9 synth_cells=49593 die_area_um2=22658
      core_area_um2=21365 cell_area_um2=8742.8 wire_length_um=5.2574e+05 power_mw=50.705 period_ns=1.136
      setup_slack_ns=0.030694 hold_slack_ns=0.00471 timed_endpoints=48024 exceptions=2 excepted_endpoints=0
    SIGNOFF OPEN fmu (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures equal those of run r08 (setup +30.7 ps, hold +4.7 ps,
50.7 mW), and the drop equals the figure that ``signoff run --only ir``
read on the layout of r08 with the fixed feed-point script: 5.61% on VDD
and 6.07% on VSS. The routed DEF and the final netlist of this clone are
byte for byte those of a second build of the same commit in the
workspace; the GDS files differ only in their dates.

The project's checks in ``make signoff``:

* ``make utilization``: 55.5% of the core; ``make vt_mix``: SLVT 4.5% of
  the logic cells.
* ``make straps``: M6 380 straps, 470 of 1,995 tracks (23.6%); M7 54
  straps, 594 of 2,614 tracks (22.7%); no layer or via above M7.
* ``make clocks``: ``clk`` 10,881 sinks (24 macro pins), 217.9 ps
  insertion and 19.7 ps skew at SS, 164.7 and 17.4 at TT, 139.4 and 21.2
  at FF; ``clk_axi`` 75 sinks, 210.6 ps and 3.5 ps at SS.
* ``make scan-shift``: PASS, 8 chains of 1,366 and 1,367 flops.
* ``make reset-xcheck``: PASS, 67 cycles from edge 3.

Hand-off views
--------------

``make views`` ended with status 0. It wrote the two SDC files (flat), the
LEF abstract, the SPEF and Liberty model of each corner (one session a
corner), the netlist and the GDS, and checked them:

* GDS: top cell ``fmu``, 40 layers with shapes, metals M1 to M7 only.
* Abstract: 64 + 63 signal pins on the south edge (M5, M7), 257 + 257 on
  the east edge and 321 + 321 on the west edge (M4, M6), read back and
  placed in an empty die without error.
* Liberty against the block, 14 figures at each corner, all within 1% or
  0.5 ps. The largest differences::

    Compare: SS disp_  clock to output, late  at disp_data[139]   block   473.95 ps, model   474.61 ps, difference  0.66 ps of 4.74 allowed, pass
    Compare: TT axi_   clock to output, late  at axi_awready      block   200.41 ps, model   200.74 ps, difference  0.33 ps of 2.00 allowed, pass
    Compare: FF rast_  clock to output, late  at rast_ready       block   214.18 ps, model   214.41 ps, difference  0.23 ps of 2.14 allowed, pass

  The fast model's clock-to-output (214 ps at ``rast_ready``) is the fast
  corner's own, not the slow corner's (385 ps), because each model is
  written in a session with one corner loaded.

``make test-views`` found each bad input, for the reason that it carries:
``gds_m8_strap.gds`` (shapes on M8), ``abstract_rast_valid_m5.sed``
(``rast_valid`` on M5 on the west edge) and ``model_clock_driver.awk``
(a model with the clock driver's 25 ps counted in, 14 of 14 figures
failed at SS).

Found by the first attempt at this run
--------------------------------------

An earlier attempt, from a clean clone of the previous candidate, stopped
in ``make signoff``: the Makefile named the macro power views in the
prerequisites of ``signoff`` and ``ci-flow`` before it defined the
variable, so make read an empty list and did not build them before the
sign-off run. Commit 7543820 defines them first;
this run is from that commit.
