r43: RTL repair of version 3.1 and whole sign-off of level ``fmu``
==================================================================

Version 3.1 mends two faults of the RTL that both speed grades share
(review rows F25 and F26) and lays out both grades again. This record
holds the bench's evidence, the 880 MHz layout and its whole sign-off; run
r44 holds the 1.0 GHz grade's.

Bench before and after
----------------------

The new cases were run on the RTL of version 3.0 (7a6c359) with the bench
of this version, and on the repaired RTL. ``signoff run ... --only bench``
on the RTL of version 3.0::

    FAIL  bench        13 of 15 items passed, 40 s
      fail run/test=workload: BENCH FAIL 1 errors
      fail run/test=overdraw,then=slot_held_step,slot_head_open,slot_head_pressure,route_held_read: BENCH FAIL 8 errors
    [7044] workload: full-screen triangles, interval of 766 full groups from cycle 4549 to 6775, 0.687 quads per lane and cycle
    [7044] workload: full-screen triangles, group 70 of the interval taken 3 cycles after the one before
    [8370] ERROR pressure walk: ring holds 237 slots after 8 more reached 241, expected the 8 head slots to close ...

On the repaired RTL the same bench passes 15 of 15 items, and the
full-screen triangles run at 1.000 (766 groups from cycle 4549 to 6079).
The strips' interval is unchanged (94 full groups at 1.000, 10 of 372 quads
merged).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - RTL of version 3.0
     - RTL of version 3.1
   * - ``make power-up-starts`` (256 runs)
     - 24 fail (starts 13, 22, 37, 46, 56, 60 in every kind)
     - 256 pass
   * - ``make reset-xcheck`` (clock gate passing no unknown edge)
     - FAIL, every AXI4-Lite output unknown after edges 3 to 7
     - PASS, 67 cycles from edge 3
   * - Workload, full-screen triangles
     - 0.687
     - 1.000
   * - ``slot_head_pressure``
     - 8 errors (237 slots left)
     - pass (233)

A first form of the output gate left ``axi_bresp``, ``axi_rdata`` and
``axi_rresp`` ungated. The new reset X check then failed on them (unknown
while their valid was low, edges 3 to 7), so the gate takes every AXI4-Lite
output. A first form of the constraints named the gate flip-flop as a cell,
which synthesis could not filter by ``is_sequential`` and which the flow's
written SDC dropped once the scan swap had made the cell again; the
exception now starts at the flip-flop's clock pin.

Layout
------

The repaired netlist fits the outline of version 2.2 (470 rows of 3,079
sites): the floorplan check reads 51.83% with the spare cells (51.69%
without), inside 51.8% to 52.0%. Synthesis gave 45,626 cells. The flow at
7 threads and again at 4 threads (after a comment change in the flow
settings, which the floorplan stage hashes) gave the same final DEF, MD5
b5dc1d3c2e2c513042955aadff6c082a. The hold ECO inserted 39 cells; the
route has no violation. The flow's own timer after the ECO::

    after   slow        setup     30.7 ps  hold    18.05 ps
    after   fast        setup   303.26 ps  hold    12.01 ps

Whole sign-off
--------------

``signoff run signoff/fmu.toml --record`` at commit df39a6d, 30 minutes::

    PASS  gatesim      24 of 24 items passed, 609 s
    PASS  power        3 of 3 items passed, 761 s
            note: activity is counted from 0 to 5164 ns of the run's 7503.85
    PASS  mutants      2 of 2 items passed, 761 s
            note: survivor 3 (all): rtl/fmu_axi_slave.sv:121: u_axi.outputs_open stuck at 1 in
            'write_response_shown & outputs_open', in the logic of u_axi.axi_bvalid
    OPEN  ir           0 of 2 items passed, 825 s
            fail drop/VDD: 4.4519 % (at most 2.5), 31.2 mV at rebuffer3697 (142.236, 24.57)
            fail drop/VSS: 5.7536 % (at most 2.5), 40.3 mV at clkbuf_leaf_9_clk (17.118, 11.88)
    PASS  exceptions   3 of 3 items passed, 1754 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle
            paths, or false paths inside one clock, at constraints/fmu_func.sdc:98, constraints/fmu_func.sdc:99
    figures: ... die_area_um2=22384 power_mw=44.598 period_ns=1.136 setup_slack_ns=0.041331
             hold_slack_ns=0.009296 exceptions=5 excepted_endpoints=83 multicycles=3
    SIGNOFF OPEN fmu (not signed off): 28 passed; open: ir

Every other check passed, ``gatesim`` among them on both netlists from
three random starts and all ones. The multicycle paths that the
``exceptions`` note names are those of the output gate; the bench's port
assertion (doc/test_plan.rst, Power-up from random start states) stands
for their proof.

The new survivor 3 removes the gate from ``axi_bvalid``. No sign-off run
starts from a state in which ``bvalid``'s flip-flop powers up high and no
``clk_axi`` edge comes before the reset stops the clock: the three runs
with a random start used Verilator's seed 1. The mutant, applied by hand,
fails from seed 21 in each of those runs and passes from the other 63 of
seeds 1 to 64; the repaired RTL passes from seed 21. The ``reset`` run now
starts from seed 21 (``+verilator+seed+21``, which the sign-off command's
gate-level runs override with their own seeds).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r43 (version 3.1)
     - Run r37 (version 2.2)
   * - Setup at SS, func / shift
     - +41.3 / +5,020.9 ps
     - +43.2 ps (func)
   * - Hold at FF / TT / SS
     - +9.3 / +14.6 / +17.5 ps
     - +10.9 ps (FF)
   * - Power at TT on the workload's strips (goal at most 44.84 mW)
     - 44.60 mW
     - 44.43 mW (whole workload run)
   * - of which macros / clock / sequential / combinational / leakage
     - 29.81 / 4.68 / 5.07 / 5.04 / 1.64 mW
     - 28.0 + 1.80 / 4.69 / 5.03 / 4.90 / 1.63 mW
   * - Static drop VDD / VSS (limit 2.5%)
     - 4.45% / 5.75%
     - 4.30% / 4.63%
   * - Die
     - 170.586 x 131.22 um, 22,384 um²
     - the same
   * - Mutants, default draw, all / control
     - 28 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

The drop's worst points are of the classes on record. VDD at (142.2,
24.6) um lies in the pin channel of the south macro row under a VSS pad
column (x = 127.6 to 142.5 um), where r37's lay in the north row's. VSS at
(17.1, 11.9) um lies west of the first macro column beyond the outer VDD
pad column, where r37's lay at (17.1, 115.0). Nothing was tried for the
drop in this version.

Own checks on the same layout
-----------------------------

* ``make utilization``: 55.7% of the core routed.
* ``make vt_mix``: SLVT 8.5% of 55,541 logic cells (7.9% of placed
  instances, 3.7% of all).
* ``make straps``: M6 424 of 1,983 tracks (21.4%), M7 623 of 2,598
  (24.0%); no layer or via above M7; design check passed.
* ``make clocks``: ``clk`` 236.4 ps insertion and 29.6 ps skew at SS,
  ``clk_axi`` 223.0 and 8.5 ps.
* ``make scan-shift``: PASS, 8 chains. ``make reset-xcheck``: PASS, 67
  cycles from edge 3.
* ``make port-windows PORT_WINDOW_SPEF_DIR=build/signoff/fmu/parasitics``:
  ``axi_aresetn`` setup +537.2 ps at SS, the bound into the synchronizer
  +938.5 ps, hold +20.7 ps in func and +25.4 ps in shift at FF (into
  ``u_axi.release_edges[0]``).
* ``make feed-currents``: VDD 63.7 mA from 12 pads (1.9 to 9.8 mA a pad)
  and 72 feed points, VSS 63.7 mA from 9 pads (3.5 to 11.4 mA) and 54.
* ``make power-breakdown``: logic 14.79 mW (power less the macro
  estimates); tree buffers 4.21, gated flip-flops 3.84, free flip-flops
  1.24, clock gates 0.47, logic cells 5.04 and macro pins 1.81 mW.

The mutant fix, partial run
---------------------------

``signoff run signoff/fmu.toml --only bench,mutants`` at commit 7fcb0ba,
with the reset run on seed 12::

    PASS  mutants      2 of 2 items passed, 189 s
            note: survivor 23 (all): rtl/fmu_merge.sv:255: ...
            note: survivor 106 (control): rtl/fmu_merge.sv:264: ...
    3,all,caught,"test=reset,start=together,verilator+rand+reset+2,verilator+seed+12,then=...",
      "rtl/fmu_axi_slave.sv:121: u_axi.outputs_open stuck at 1 in 'write_response_shown & outputs_open' ..."

29 of 30 and 19 of 20, as in every version since 2.0. A try with seed 21,
which kills the mutant in an RTL build, left it alive: the mutant build
simulates the mutated module as a netlist, whose flip-flops take other
random values from the same seed.

Views
-----

``make views`` first failed at every corner on one figure::

    Compare: SS axi_   clock to output, early at axi_rdata[0]     block   321.75 ps, model   355.77 ps, difference  34.02 ps of 3.22 allowed, FAIL

The block's earliest change at ``axi_rdata[0]`` comes from its ``clk_axi``
flip-flop (321.75 ps), and the model's early arc equals the earliest path
from the output gate's flip-flop (355.78 ps). The model writer warns that
it leaves out exceptions with ``-to``, so neither the multicycle paths nor
a false path from the gate flip-flop to the outputs changed the model. A
false path that names only the gate flip-flop's clock pin
(constraints/views/fmu_model.sdc, added to the model constraints) gave
321.74 ps at SS, and ``make views`` then passed: 14 figures at each corner,
largest difference 0.34 ps of 5.47 allowed (SS ``disp_data[6]``), each bad
input found. The gate flip-flop's own figures at SS with the flat
functional constraints (earliest 384.2 ps and latest 543.3 ps from the
clock, setup slack +989.1 ps over the whole ``clk_axi`` period, hold slack
+171.7 ps) stand in the integration notes, section Speed grades. The first
form of the file lay in constraints/, whose SDC files the flow's stamps
hash, so the flow rebuilt the layout twice more, each time with the same
final DEF.
