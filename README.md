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

**Version 2.1** is version 2.0 with a stronger testbench. Its RTL, flow and
layout are those of version 2.0 (RTL frozen at 2aa8313, layout of run r29).
Every mutant that survived the sign-off's eight mutant draws on the bench
of version 2.0 (the default draw and `--seed 1` to `--seed 7`, runs r25 and
r31) is now decided: 15 of the 26 are caught by new directed cases (run
r33), 4 are proved to change no output with the open formal tools (the
entry-validity mutants and one slot-table mutant, run r32), and 7 are
listed with their argument and what was run, since four miters ended
undecided and three had no proof run (doc/test_plan.rst, Survivors of the
eight draws). Branch coverage is
100%. The integration notes give the bump offset of a mirrored or rotated
copy. **Version 2.1 is commit 29cd5f2** (tag v2.1, local): the release
run r34 (`runs/r34_release.rst`) built it from a clean clone with `make
signoff`, rebuilt run r29's final DEF and repeated its sign-off (SIGNOFF
OPEN with `ir` open, `record` 16 of 16), then the views and their tests.

Version 2.0 (commit ca6bd5c, tag v2.0) laid the block out again on the
smallest outline at which the floorplan check reads the specification's 52%
starting utilization (51.87% with the spare cells), 170.21 x 130.95 um,
with the software flush (`CTRL` bit 1, `STATUS` bit 26 `pipe_empty`) and
the dispatch-held status (`STATUS` bit 27) in its RTL and spare-cell
clusters placed by the flow for later metal-only changes
(doc/spare_cells.tsv). The layout figures below come from its run r29
(`runs/r29_signoff.rst`), the layout of commit abed49d.

Earlier releases build from their own commits with `git checkout` and
`make signoff`: version 2.0 is ca6bd5c (tag v2.0), 1.4 is a9e5ae2 (v1.4),
1.3 is 7c67ca7 (v1.3), 1.2 is a5bbbd9 (v1.2), 1.1 is edbcc72 and 1.0 is
7543820. Versions 1.3 and 1.4 build there as an ECO and a metal-only round
on the rebuilt layout of version 1.2.

![Layout of the routed block: logic cells between twelve macros at the north and south edges](doc/images/fmu_layout.png)

The picture is made by `make readme-image` (flow/readme_image.tcl) from the
layout of run r29, with the wiring, the supply grid and the fill cells left
out. The six macro columns stand in the gaps between the chip's pad
columns, 25 um apart.

**The block is not signed off.** The whole sign-off of versions 2.0 and
2.1 (runs r29 and r34) passed every check but `ir`: static IR drop is 3.89% on VDD and 4.28%
on VSS against 2.5%, which stands in `signoff/pending`. The verdict is
SIGNOFF OPEN, not SIGNOFF PASS.

## Targets and results

Layout figures are from run r29, the layout of commit abed49d, which the
release run r34 of version 2.1 rebuilt with the same figures. Bench, coverage and mutant figures are from run r33,
the bench of version 2.1.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, both modes | slack >= 0 | +21.1 ps (func) | r29, sign-off `slack` |
| Hold at SS, TT and FF, both modes | slack >= 0 | +10.4 ps (FF) | r29, sign-off `slack` |
| Goals of version 2.0: setup and hold | >= +18.3 / +4.2 ps | +21.1 / +10.4 ps | r29, sign-off `goals` |
| Goal of version 2.0: power at TT on the sustained workload | <= 44.84 mW | 44.23 mW (logic 14.44 mW) | r29, sign-off `power`, `goals` |
| Layout netlist against the RTL | proved | pass | r29, sign-off `equiv`, `rtl` |
| Insertion delay, `clk` / `clk_axi` | <= 350 / 420 ps | 255.4 / 247.0 ps at SS | r29, `make clocks` |
| Skew, `clk` / `clk_axi` | <= 80 ps | 33.7 / 12.0 ps at SS | r29, `make clocks` |
| Starting utilization | 52% | 51.87% with spare cells (51.73% without), 55.7% routed | floorplan check, `make utilization` |
| Die outline | at most 22,660 um2 (goal) | 170.21 x 130.95 um, 22,289 um2 | r29, sign-off `goals` |
| SLVT share of logic cells | <= 32% | 9.9% | r29, `make vt_mix` |
| Static IR drop per rail | <= 2.5% | 3.89% VDD, 4.28% VSS | r29, sign-off `ir` (missed; see below) |
| Power straps, M6 / M7 tracks | <= 25% | 21.8% / 24.0% | r29, `make straps` |
| Geometry above M7 | none | none | r29, `make straps`, `make views` |
| Latency, intake to dispatch | <= 9 cycles | 9 | r29, bench `latency` |
| Throughput, valid quads per lane per cycle | >= 1.0 | 1.000 | r29, bench `workload` |
| Coverage of the RTL, lines and branches | >= 90% | 100% / 100% (308 of 308 branches) | r33, sign-off `coverage` |
| Mutants caught, default draw, all and control | >= 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (the two survivors proved equal, r32) | r33, sign-off `mutants` |
| Placed instances | about 50,000 (estimate) | 54,942 cells (taps and 280 spare cells included), 12 macros | r29 |
| DRC and router checks | no marker beyond a stock block's | 0 | r29, sign-off `drc`, `routing` |
| Scan shift through every chain | all 8 chains | 8 of 8 pass (35 spare flip-flops exempt) | r29, `make scan-shift` |
| No unknown control output after reset | none | none | r29, `make reset-xcheck` |
| Liberty models against the block | within 1% or 0.5 ps | largest 0.91 ps of 5.07 allowed | r29, `make views` |

The drop is analysed with one feed point on each M7 strap under a pad of
the chip's bump field (VDD and VSS pads each every 50 um, 16 um wide), at
the phase that the flow fixes before the grid (doc/plan.rst, Power grid).
The specification holds the straps to 25% of the M6 and M7 tracks, and that
limit is not relaxed.

## What is closed and what is open

RTL freeze: the RTL of versions 2.0 and 2.1 (rtl/) is frozen at commit
2aa8313, the RTL of version 1.2 with the flush and dispatch-held patches
applied.

Closed: the specification and its review tables (F1 to F16 in
doc/design_review.rst), the reference model and the bench (coverage 100%
of lines and branches, every draw at or above the figures of version 2.0,
run r33), the decision of every survivor of the eight mutant draws (cases,
proofs or a written argument, doc/test_plan.rst), the Murphi models, the
constraints for both modes, the seven-layer technology derivation and its
test, the outline at 52% with the floorplan check and its bad inputs, the
spare cells and their list, setup and hold in both modes at every corner,
the goals of version 2.0, the routed GDS on which every sign-off check but
`ir` passes, the hand-off views with their checks, and the bump offsets of
mirrored and rotated copies (doc/integration.rst, Power).

Open (see `signoff/pending` and `runs/`):

* Static IR drop is 3.89% (VDD) and 4.28% (VSS) against 2.5%. The misses
  are VDD in the macro rows' pin channels, which lie under VSS pad
  columns, and VSS west of the first macro column; in both the sideways run
  over M6 is most of the drop. Seven trials at the global route (run r28)
  found no floorplan, channel or density change within the strap limit
  that lowers the worst rail; macros under the pad columns, with their
  other net's feed repaired, moved the misses to the west edge and the
  macros (doc/plan.rst, Drop budget of version 2.0). The drop is
  higher than that of version 1.4 (3.78% and 3.38% at 50.6%). Only the
  block as drawn (R0) was analysed.
* The hold of `axi_aresetn` in scan shift is a port path whose margin the
  top's arrival decides; doc/integration.rst (Resets) gives the window
  (at least 10.4 ps in run r29).
* Seven survivors of the eight draws are not decided by a case or a
  proof: the extra scoreboard reads (`--seed 4` 30, `--seed 5` 4), the
  route stage's tile-end reset value (`--seed 6` 1) and the flush request
  without `~axi_hold` (`--seed 3` 17), whose miters ended undecided (run
  r32, `make route-proofs` fails), and the pending-buffer write clock
  (`--seed 2` 5, `--seed 6` 17) and a stale queue live flag (`--seed 3`
  8), for which no proof was run. Each is listed with its argument in
  doc/test_plan.rst.
* The entry-validity invariant is proved with slot position 0 exempt, and
  the miter with every validity bit set is undecided, so it is not proved
  that the validity bits never change an output (run r32).
* Synthesis leaves the plain forms of entry validity and the closed flags
  ungated in the whole block, for a cause not found (run r26); the RTL's
  clock-gate wrappers stand in.

## Use

The test command, which CI runs:

    make ci

It derives the seven-layer set-up, runs its test, runs the sign-off
command on the design description, the bench, coverage and the mutants, takes the
flow through global placement with its design, floorplan and scan checks,
proves the placed netlist equal to the RTL, and runs the early sign-off
on the placed design, and runs the floorplan check on its bad inputs. It ends with a line
`N passed, M failed`.

`make signoff` builds the layout from the committed files and runs the
whole sign-off (`signoff/fmu.toml`) and the project's own checks.
`make validity-proofs` (about half an hour), `make slot-table-proof` and
`make route-proofs` run the property proofs of the surviving mutants with
the open formal tools, outside CI; each fails unless every proof gives its
expected result, a failing case included. `make mutant-proofs` runs the
equivalence checker on the validity mutants, which it leaves undecided (up
to an hour, outside CI).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`gds`, `views` (GDS, LEF abstract, Liberty for SS, TT and FF, netlist,
SPEF, SDC, with their checks), `test-views`, `signoff` (the whole sign-off
and the project's own layout checks), `power_sources` (feed points from the
bump plan), `model` (Murphi models, outside CI), `utilization`, `vt_mix`,
`straps`, `clocks`, `readme-image`, `ir-map` (a map of the drop from the last
whole sign-off run), `feed-currents` (the current of each pad and feed
point in that run), `power-breakdown` and `power-map` (that run's power by
module, cell class, clock gate and register group, and its density on the
drop map's grid), `stage-power` (the power of a layout stage, `STAGE=4_cts`
by default, on the workload's activity from a run of that stage's
netlist), `stage-ir` (that stage's static drop, a judge of floorplan and grid
trials), `spare-cells` (the list of spare cells) and `test-floorplan`. Results go to `build/`, which you can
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
The property proofs in `formal/` need SymbiYosys, Yosys with its
SystemVerilog front end and Yices; CI does not run them.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` the macro models |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of slot ownership and the merge pipeline |
| `constraints/` | SDC for the functional and shift modes and for the flow |
| `flow/` | flow settings and hooks (floorplan, macros, pins, grid, spare cells, scan, clock tree, repair, hold ECO, views) |
| `scripts/` | technology derivation, CI, feed points, and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits, and the pending list |
| `doc/` | specification, plan, review table, test plan, models, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `formal/` | property proofs of surviving mutants with the open formal tools |
| `tools/` | everything that names a tool |
| `tests/` | tests of the project's scripts and their bad inputs |
