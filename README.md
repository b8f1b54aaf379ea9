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
the routed layout of run r02.

**The block is not signed off.** The last whole sign-off run (r02) passed
24 checks and failed five; the open items are listed below and in
`signoff/pending`.

## Targets and results

Figures are from run r02 (`runs/r02_first_full_pass.rst`): the layout of
commit ab0dc54, built from the RTL of commit 9d7c3a7.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, both modes | slack >= 0 | +27.7 ps | r02, sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +8.4 ps (FF), +23.7 ps (SS) | r02, sign-off `slack` |
| Insertion delay, `clk` / `clk_axi` | <= 350 / 420 ps | 250.1 / 242.6 ps at SS | r02, `make clocks` |
| Skew, `clk` / `clk_axi` | <= 80 ps | 22.5 / 2.2 ps at SS | r02, `make clocks` |
| Starting utilization | 52% | 51.9% at the floorplan, 56.6% routed | r02 |
| SLVT share of instances | <= 32% | 18.8% | r02, `make vt_mix` |
| Static IR drop per rail | <= 2.5% | 24.7% VDD, 23.4% VSS | r02, sign-off `ir` (missed) |
| Power straps, M6 / M7 tracks | <= 25% | 11.2% / 24.3% | r02, `make straps` |
| Geometry above M7 | none | none | r02, `make straps` |
| Latency, intake to dispatch | <= 9 cycles | 9 | bench `latency` |
| Throughput, valid quads per lane per cycle | >= 1.0 | 1.000 | bench `workload` |
| Placed instances | about 50,000 (estimate) | 88,344 cells, 4,729 taps, 12 macros | r02 |
| Global-route overflow | 0 | 2 gcell edges of one track | r02 (missed) |
| DRC (kit deck) | no marker beyond a stock block's | 105 markers in 2 rules | r02, sign-off `drc` (missed) |

## What is closed and what is open

RTL freeze: the RTL (rtl/) is frozen at commit 9d7c3a7. A later change
to it is made as an ECO on the frozen design's database.

Closed: the specification and its review table, the reference model and
the twelve-run testbench (coverage 100% of lines and 99.3% of branches,
mutants 30 of 30 and 19 of 20 in control logic), the Murphi models of
slot ownership and of the merge pipeline, the RTL at full size, the
constraints for both modes, the seven-layer technology derivation and its
test, and a routed GDS whose timing, clocks, equivalence, LVS trace and
crossings pass sign-off.

Open (see `signoff/pending` and `runs/`):

* Static IR drop is far over its limit. The macros' supply connection is
  the weak part of the grid, and 57 mW of placeholder macro power was
  counted in r02; the next run reads macro views without it.
* The kit deck finds M5.W.3 and V1.S.3 markers at vias of the power grid.
* Global routing leaves two gcell edges one track over.
* The router's checker stopped on the V9 cut layer, which the derivation
  now removes; the next layout is built without it.
* The instance count is 1.75 times the plan's estimate. The lane count
  stays at four, the only count that matches the rasterizer's 64 samples
  a cycle (doc/plan.rst, Sizing).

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
