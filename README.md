# Fragment merging unit

The fragment merging unit (`fmu`) sits between the rasterizer and shader
dispatch in one shader cluster of a tile-based GPU. It takes four 2x2 quads
a cycle on a 640-bit intake, joins the coverage of consecutive edge-adjacent
primitives that fall on the same quad into one pixel-rate invocation, and
sends the invocations in primitive order on a 512-bit dispatch port. It is
one flat hardened block on ASAP7's seven-layer stack (signals on M2 to M7)
at 880 MHz, with four scoreboard banks and eight pending-buffer macros.

![Layout of the routed block: twelve macros flush with the north and south edges, M6 and M7 straps](doc/images/fmu_layout.png)

The picture is made by `make readme-image` (flow/readme_image.tcl) from
the routed layout of run r02; the layout of r03 differs in its grid pitch.

**The block is not signed off.** The last whole sign-off run (r03) passed
26 checks and failed two, `slack` (hold on one input) and `ir`; both are
listed in `signoff/pending`.

## Targets and results

Figures are from run r03 (`runs/r03_grid_and_deck_fixes.rst`): the layout
of commit e70c9f8, built from the RTL of commit 9d7c3a7.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, both modes | slack >= 0 | +36.7 ps (func), +5.14 ns (shift) | r03, sign-off `slack` |
| Hold at SS, TT and FF, both modes | slack >= 0 | -24.4 ps, one input (`axi_aresetn`) | r03, sign-off `slack` (missed) |
| Insertion delay, `clk` / `clk_axi` | <= 350 / 420 ps | 246.9 / 239.6 ps at SS | r03, `make clocks` |
| Skew, `clk` / `clk_axi` | <= 80 ps | 18.5 / 2.8 ps at SS | r03, `make clocks` |
| Starting utilization | 52% | 51.9% at the floorplan, 56.2% routed | r03 |
| SLVT share of instances | <= 32% | 12.1% | r03, `make vt_mix` |
| Static IR drop per rail | <= 2.5% | 8.99% VDD, 8.49% VSS | r03, sign-off `ir` (missed) |
| Power straps, M6 / M7 tracks | <= 25% | 17.6% / 24.3% | r03, `make straps` |
| Geometry above M7 | none | none | r03, `make straps` |
| Latency, intake to dispatch | <= 9 cycles | 9 | r03, bench `latency` |
| Throughput, valid quads per lane per cycle | >= 1.0 | 1.000 | r03, bench `workload` |
| Placed instances | about 50,000 (estimate) | 88,534 cells, 4,729 taps, 12 macros | r03 |
| Global-route overflow | 0 | 0 | r03 |
| DRC and router checks | no marker beyond a stock block's | 0 | r03, sign-off `drc`, `routing` |
| Scan shift through every chain | all 8 chains | 8 of 8 pass | r03, `make scan-shift` |
| No unknown control output after reset | none | none | `make reset-xcheck` |

## What is closed and what is open

RTL freeze: the RTL (rtl/) is frozen at commit 9d7c3a7. A later change
to it is made as an ECO on the frozen design's database.

Closed: the specification and its review table, the reference model and
the twelve-run testbench (coverage 100% of lines and 99.3% of branches,
mutants 30 of 30 and 19 of 20 in control logic), the Murphi models of
slot ownership and of the merge pipeline, the RTL at full size, the
constraints for both modes, the seven-layer technology derivation and its
test, and a routed GDS from `make gds` whose setup, clocks, electrical
rules, equivalence, LVS trace, DRC, routing and crossings pass sign-off.

Open (see `signoff/pending` and `runs/`):

* Hold misses by up to 24.4 ps from `axi_aresetn` into the two core flops
  that sample it. The fix planned is a scripted ECO with delay cells on
  that net.
* Static IR drop is 8.99% against 2.5%. Two grid attempts have been made
  (r02, r03); the macros' supply connection and the 50 um feed-point pitch
  dominate.
* The instance count is 1.75 times the plan's estimate. The lane count
  stays at four, the only count that matches the rasterizer's 64 samples
  a cycle (doc/plan.rst, Sizing).
* The hand-off views are built by `make views`, last run on the r02
  layout; their timing models were not compared with the block's own
  timing. The block is one flat level, so no flat timing across a
  hierarchy is needed.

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
SPEF, SDC), `signoff` (the whole sign-off and the project's own layout
checks), `model` (Murphi models, outside CI), `utilization`, `vt_mix`,
`straps`, `clocks`. Results go to `build/`, which you can make a link to a
cache folder; every result is rebuilt from committed files.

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
| `flow/` | flow settings and hooks (floorplan, macros, pins, grid, scan, clock tree, repair) |
| `scripts/` | technology derivation, CI, and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits, and the pending list |
| `doc/` | specification, plan, review table, models, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names a tool |
| `tests/` | tests of the project's scripts and their bad inputs |
