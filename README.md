# Fragment merging unit

The fragment merging unit (`fmu`) sits between the rasterizer and shader
dispatch in one shader cluster of a tile-based GPU. It takes four 2x2 quads
a cycle on a 640-bit intake, joins the coverage of consecutive edge-adjacent
primitives that fall on the same quad into one pixel-rate invocation, and
sends the invocations in primitive order on a 512-bit dispatch port. It is
one flat hardened block on ASAP7's seven-layer stack (signals on M2 to M7)
at 880 MHz, with four scoreboard banks and eight pending-buffer macros.
Inside, it merges in two lanes (`LANES` = 2): a four-quad group enters the
lanes over two cycles, and the ports keep their full width.

**Version 1.1** is commit edbcc72. Its figures come from run r11, the
layout of the grid of commit 8e86994 from the RTL of commit 7553c22, and the
release run r12 repeated them from a clean clone of edbcc72
(`runs/r12_release.rst`): `make signoff`, `make views` and `make
test-views`, with the same verdict, layout, slack, power, drop and model
comparison. Version 1.0 is commit 7543820 (runs r08 and r09).

![Layout of the routed block: logic cells between twelve macros at the north and south edges](doc/images/fmu_layout.png)

The picture is made by `make readme-image` (flow/readme_image.tcl) from the
routed layout of run r11, with the wiring, the supply grid and the fill
cells left out. The six macro columns stand in the gaps between the chip's
pad columns, 25 um apart.

**The block is not signed off.** The whole sign-off of run r11 passed 27
checks and left one open, `ir` (static IR drop, 4.70% on VDD and 4.51% on
VSS against 2.5%), which stands in `signoff/pending` after three grid
attempts under the revised strap budget. Its verdict is SIGNOFF OPEN, not
SIGNOFF PASS.

## Targets and results

Figures are from run r11 (`runs/r11_release_candidate.rst`): the layout of
commit 8e86994, built from the RTL of commit 7553c22. The release run r12
(`runs/r12_release.rst`, commit edbcc72) gave the same figures.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, both modes | slack >= 0 | +18.3 ps (func), +5.236 ns (shift) | r11, sign-off `slack` |
| Hold at SS, TT and FF, both modes | slack >= 0 | +7.4 ps (FF, both modes) | r11, sign-off `slack` |
| Insertion delay, `clk` / `clk_axi` | <= 350 / 420 ps | 222.3 / 217.2 ps at SS | r11, `make clocks` |
| Skew, `clk` / `clk_axi` | <= 80 ps | 19.0 / 2.9 ps at SS | r11, `make clocks` |
| Starting utilization | 52% | 51.9% at the floorplan, 55.3% routed | r04, r11 `make utilization` |
| Die outline | at most 22,660 um2 (goal) | 171.61 x 132.03 um, 22,658 um2 | r11, sign-off `goals` |
| SLVT share of logic cells | <= 32% | 5.5% | r11, `make vt_mix` |
| Static IR drop per rail | <= 2.5% | 4.70% VDD, 4.51% VSS | r11, sign-off `ir` (missed; see below) |
| Power straps, M6 / M7 tracks | <= 25% | 21.0% / 23.8% | r11, `make straps` |
| Geometry above M7 | none | none | r11, `make straps`, `make views` |
| Latency, intake to dispatch | <= 9 cycles | 9 | r11, bench `latency` |
| Throughput, valid quads per lane per cycle | >= 1.0 | 1.000 | r11, bench `workload` |
| Placed instances | about 50,000 (estimate) | 57,425 cells, 4,445 taps, 12 macros | r11 |
| Global-route overflow | 0 | 0 | r11 |
| DRC and router checks | no marker beyond a stock block's | 0 | r11, sign-off `drc`, `routing` |
| Scan shift through every chain | all 8 chains | 8 of 8 pass | r11, `make scan-shift` |
| No unknown control output after reset | none | none | r11, `make reset-xcheck` |
| Liberty models against the block | within 1% or 0.5 ps | largest 0.83 ps of 4.96 allowed | r11, `make views` |

The drop is analysed with one feed point on each M7 strap under a pad of
the chip's bump field (VDD and VSS pads each every 50 um, 16 um wide), at
the phase that the flow fixes before the grid (doc/plan.rst, Power grid).
The plan's revised budget allows 35% of the M6 and M7 tracks for straps;
the specification holds 25%, and the release grid keeps to it, since the
same grid at up to 35% read 4.55% and 3.97% (run r10, trial E).

## What is closed and what is open

RTL freeze: the RTL (rtl/) is frozen again at commit 7553c22, the two-lane
RTL that the sizing rule chose; the earlier freeze at 9d7c3a7 (four lanes)
is superseded. A later change to it is made as an ECO on the frozen
design's database.

Closed: the specification and its review tables, the reference model and
the testbench at any lane count (coverage 100% of lines and 99.3% of
branches, mutants 30 of 30 and 17 of 20 in control logic; the three
survivors are argued to leave every output unchanged and gave the same
port activity as the design in random runs, but no formal proof was run,
doc/test_plan.rst, Mutants), the Murphi models,
the lane count from trial synthesis (doc/plan.rst, Sizing), the constraints
for both modes, the seven-layer technology derivation and its test, hold
in both modes (repair behind the tree in both modes, and a scripted hold
ECO on the routed database), and a routed GDS from `make gds` on which
every sign-off check but `ir` passes. The hand-off views (`make views`)
are built from that layout and checked, the Liberty models against the
block's own timing.

Open (see `signoff/pending` and `runs/`):

* Static IR drop is 4.70% (VDD) and 4.51% (VSS) against 2.5%, after three
  grid attempts for version 1.0 (r02 24.7%, r03 8.99%, r06 to r09 5.61%)
  and three under the revised strap budget (run r10: 5.47%, 11.8%, 4.70%).
  The macros now drop 10 mV at most. The misses are logic rows far from a
  pad column of their net: the other net's rows in the channels between
  the macros (20 to 33 mV) and VSS at the west edge (21 to 32 mV), whose
  current the grid carries sideways on M6 only. `make ir-map` and
  `make feed-currents` read the drop analysis; doc/plan.rst (Power grid)
  gives the budget and what limits it.
* The hook that lengthens the macro straps into the bands
  (flow/pdn_macro_edges.tcl) left some rails of the bands with no stack at
  denser strap settings than the release grid (run r10, a variant of trial
  E), which the flow's supply check caught. The release grid passes that
  check and sign-off's `grid`.
* Three surviving control mutants (rtl/fmu_merge.sv, line 252) are argued
  in doc/test_plan.rst to leave every output unchanged. Random runs with
  and without the mutant gave the same port activity cycle by cycle, and no
  formal proof was run. If the argument holds, no bench check can catch
  them.

## Use

The test command, which CI runs:

    make ci

It derives the seven-layer set-up, runs its test, runs the sign-off
command on the design description, the bench, coverage and the mutants, takes the
flow through global placement with its design, floorplan and scan checks,
proves the placed netlist equal to the RTL, and runs the early sign-off
on the placed design. It ends with a line `N passed, M failed`.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`gds`, `views` (GDS, LEF abstract, Liberty for SS, TT and FF, netlist,
SPEF, SDC, with their checks), `test-views`, `signoff` (the whole sign-off
and the project's own layout checks), `power_sources` (feed points from the
bump plan), `model` (Murphi models, outside CI), `utilization`, `vt_mix`,
`straps`, `clocks`, `readme-image`, `ir-map` (a map of the drop from the last
whole sign-off run), `feed-currents` (the current of each pad and feed
point in that run). Results go to `build/`, which you can
make a link to a cache folder; every result is rebuilt from committed
files. The flow runs at `NUM_CORES` threads (8 by default), and its
results repeat exactly at a fixed count.

## Tools

The sign-off command `signoff` judges the block; only its verdict SIGNOFF
PASS is a sign-off. The flow runs on OpenROAD-flow-scripts with the
project's Tcl hooks, KLayout for the GDS merge and the DRC deck, and the
ASAP7 kit. Synthesis, the router, the simulator and the equivalence
checker, their versions and the step each runs are listed in
`tools/README.rst`. The Murphi models need the Debian package `rumur`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` the macro models |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of slot ownership and the merge pipeline |
| `constraints/` | SDC for the functional and shift modes and for the flow |
| `flow/` | flow settings and hooks (floorplan, macros, pins, grid, scan, clock tree, repair, hold ECO, views) |
| `scripts/` | technology derivation, CI, feed points, and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits, and the pending list |
| `doc/` | specification, plan, review table, test plan, models, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names a tool |
| `tests/` | tests of the project's scripts and their bad inputs |
