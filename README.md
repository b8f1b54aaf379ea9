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

**Version 3.0** closes the second speed grade: the same RTL and bench as
version 2.2, hardened and signed off a second time at 1.0 GHz as the level
`fmu_fast` (`signoff/fmu_fast.toml`, `design_fast.json`, `make
GRADE=fast`, results in `build/fast`), beside the 880 MHz level `fmu`,
whose layout stays that of version 2.2 (the same final DEF, MD5
7246ad53...). The fast grade has its own outline by the rule of version 2.0
(470 rows of 3,080 sites, 170.64 x 131.22 um, 52.00% at the floorplan with
the spare cells), the slot table's sixteen clock gates in SLVT, which took
their setup time from 70.1 to 38.0 ps and closed the S3 paths that missed in
the trials, setup repair at high effort and a clock tree of BUFx4 and BUFx8,
which kept power under the goal of 50.5 mW (runs r39 to r41). `make
signoff` builds and signs off both levels, and CI takes the fast grade's
flow through global placement and its early sign-off. **Version 3.0 is
commit 83e8d36** (tag v3.0, local): the release run r42
(`runs/r42_release.rst`) built it from a clean clone with `make signoff`,
`make views` and `make GRADE=fast views`, rebuilt the final DEF of each
level (`fmu` as in version 2.2, `fmu_fast` as in run r41) and repeated both
sign-offs with the same figures (SIGNOFF OPEN for each, `record` 17 of 17
for each), then each grade's views and their tests.

The whole sign-off of the fast grade found a fault of the RTL of version
2.2 (review row F25): the AXI4-Lite ready and valid outputs are `clk_axi`
flip-flops, the block reset stops `clk_axi`, and at power-up they can keep
their power-up value until the first `clk_axi` edge after release. The
sign-off command's gate-level runs of the fast grade's synthesized netlist
show it with their seed 2 (`awready` and `wready` high while the reset
holds). The cure changes the RTL of both grades and so the 880 MHz layout,
which this version keeps, so it is not made in version 3.0 and stands open.

Earlier releases build from their own commits with `git checkout` and
`make signoff`: version 2.2 is 017929a (tag v2.2), 2.1 is 29cd5f2 (tag v2.1), 2.0 is ca6bd5c (v2.0),
1.4 is a9e5ae2 (v1.4), 1.3 is 7c67ca7 (v1.3), 1.2 is a5bbbd9 (v1.2), 1.1 is
edbcc72 and 1.0 is 7543820. Versions 2.0 and 2.1 share the layout of run
r29. Versions 1.3 and 1.4 build there as an ECO and a metal-only round on
the rebuilt layout of version 1.2.

![Layout of the routed block: logic cells between twelve macros at the north and south edges](doc/images/fmu_layout.png)
![Layout of the 1.0 GHz grade](doc/images/fmu_fast_layout.png)

The pictures are made by `make readme-image` and `make GRADE=fast
readme-image` (flow/readme_image.tcl) from the layouts of runs r37 (880 MHz,
first) and r41 (1.0 GHz), with the wiring, the supply grid and the fill
cells left out. The six macro columns stand in the gaps between the chip's
pad columns, 25 um apart.

**Neither grade is signed off.** The 880 MHz level `fmu` passes every
check but `ir` (static IR drop 4.30% on VDD and 4.63% on VSS against
2.5%): SIGNOFF OPEN in run r37 and again in the release runs r38 and r42.
The 1.0 GHz level `fmu_fast` passes every check but `ir` (5.15% on VDD and
4.36% on VSS against 2.5%) and `gatesim` (review row F25, above): SIGNOFF
FAIL in run r41, where `gatesim` of the layout netlist was not yet listed,
and SIGNOFF OPEN in the release run r42. Every open item stands in
`signoff/pending`; neither verdict is SIGNOFF PASS.

## Targets and results

### 880 MHz grade (level `fmu`)

Layout and sign-off figures are from run r37, the layout of commit 19ece13,
which the release runs r38 (commit 017929a) and r42 (commit 83e8d36)
rebuilt with the same final DEF and figures. Mutant figures are from run
r36, the bench of version 2.2.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, both modes | slack >= 0 | +43.2 ps (func) | r37, sign-off `slack` |
| Hold at SS, TT and FF, both modes | slack >= 0 | +10.9 ps (FF) | r37, sign-off `slack` |
| Goals of version 2.0: setup and hold | >= +18.3 / +4.2 ps | +43.2 / +10.9 ps | r37, sign-off `goals` |
| Goal of version 2.0: power at TT on the sustained workload | <= 44.84 mW | 44.43 mW | r37, sign-off `power`, `goals` |
| Layout netlist against the RTL | proved | pass | r37, sign-off `equiv`, `rtl` |
| Insertion delay, `clk` / `clk_axi` | <= 350 / 420 ps | 240.2 / 227.4 ps at SS | r37, `make clocks` |
| Skew, `clk` / `clk_axi` | <= 80 ps | 27.4 / 6.1 ps at SS | r37, `make clocks` |
| Starting utilization | 52% | 51.87% with spare cells (51.72% without), 55.8% routed | floorplan check, `make utilization` |
| Die outline | at most 22,660 um2 (goal) | 170.59 x 131.22 um, 22,384 um2 | r37, sign-off `goals` |
| SLVT share of logic cells | <= 32% | 6.9% (3,868 of 55,957 logic cells) | r37, `make vt_mix` |
| Static IR drop per rail | <= 2.5% | 4.30% VDD, 4.63% VSS | r37, sign-off `ir` (missed; see below) |
| Power straps, M6 / M7 tracks | <= 25% | 21.4% / 24.0% | r37, `make straps` |
| Geometry above M7 | none | none | r37, `make straps`, `make views` |
| Latency, intake to dispatch | <= 9 cycles | 9 | r37, bench `latency` |
| Throughput, valid quads per lane per cycle | >= 1.0 | 1.000 | r37, bench `workload` |
| Coverage of the RTL, lines and branches | >= 90% | 100% / 100% | r37, sign-off `coverage` |
| Mutants caught, default draw, all and control | >= 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (the two survivors proved equal on the unchanged merge stage, r32) | r36, r37, sign-off `mutants` |
| Placed instances | about 50,000 (estimate) | 55,957 logic cells (280 spare cells included) and 4,430 taps, 12 macros; 45,881 cells after synthesis | r37, `make vt_mix`, sign-off `size` |
| DRC and router checks | no marker beyond a stock block's | 0 | r37, sign-off `drc`, `routing` |
| Scan shift through every chain | all 8 chains | 8 of 8 pass (35 spare flip-flops exempt) | r37, `make scan-shift` |
| No unknown control output after reset | none | none | r37, `make reset-xcheck` |
| Liberty models against the block | within 1% or 0.5 ps | largest 0.73 ps of 4.06 allowed | r37, `make views` |
| AXI4-Lite port paths at 1.0 GHz, global route | within 50 ps of the period | +383.5 ps | r35, trial C |

### 1.0 GHz grade (level `fmu_fast`)

Layout and sign-off figures are from run r41, the whole sign-off of the
layout built at commit 8020f44 (final DEF MD5 e8de5a66...), which the
release run r42 (commit 83e8d36) rebuilt with the same figures. Path groups and trials are in run r39.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, both modes, `clk` at 1.000 ns | slack >= 0 | +53.0 ps | r41, sign-off `slack` |
| Hold at SS, TT and FF, both modes | slack >= 0 | +10.5 ps (FF) | r41, sign-off `slack` |
| Goal of version 3.0: hold | >= +4.2 ps | +10.5 ps (FF) | r41, sign-off `goals` |
| Goal of version 3.0: power at TT on the sustained workload, macros at 3.41 and 2.28 mW | <= 50.5 mW | 50.01 mW | r41, sign-off `power`, `goals` |
| Die area (goal of the limits) | <= 22,700 um2 | 170.64 x 131.22 um, 22,391 um2 | r41, sign-off `goals` |
| Starting utilization | 52% (51.8% to 52.0%) | 52.00% with spare cells (51.85% without), 56.8% routed | floorplan check (CI), `make GRADE=fast utilization` |
| Insertion delay, `clk` / `clk_axi` | <= 350 / 420 ps | 313.8 / 283.0 ps at SS | r39, `make GRADE=fast clocks` |
| Skew, `clk` / `clk_axi` | <= 80 ps | 46.0 / 4.6 ps at SS | r39, `make GRADE=fast clocks` |
| SLVT share of instances | <= 32% | 17.3% of 57,633 logic cells (16.0% of placed instances, 7.9% of all instances) | r39, `make GRADE=fast vt_mix` |
| Static IR drop per rail | <= 2.5% | 5.15% on VDD and 4.36% on VSS against 2.5% | r41, sign-off `ir` (missed) |
| Power straps, M6 / M7 tracks | <= 25% | 21.4% / 24.0% | `make GRADE=fast straps` |
| Geometry above M7 | none | none | `make GRADE=fast straps`, `make GRADE=fast views` |
| Gate-level runs of the bench | pass | fail at power-up (F25) | r41, sign-off `gatesim` (open) |
| Layout netlist against the RTL | proved | pass | r41, sign-off `equiv`, `rtl` |
| Latency and throughput | <= 9 cycles, >= 1.0 | 9, 1.000 | r41, bench |
| Coverage, lines and branches | >= 90% | 100% / 100% | r41, sign-off `coverage` |
| Mutants, default draw | >= 26 of 30, 14 of 20 | as `fmu` | r41, sign-off `mutants` |
| DRC and router checks | no marker beyond a stock block's | 0 | r41, sign-off `drc`, `routing` |
| Scan shift through every chain | all 8 chains | 8 of 8 pass | `make GRADE=fast scan-shift` |
| No unknown control output after reset | none | none | `make GRADE=fast reset-xcheck` |
| Liberty models against the block | within 1% or 0.5 ps | largest 0.41 ps of 3.03 allowed | `make GRADE=fast views` |

The drop is analysed with one feed point on each M7 strap under a pad of
the chip's bump field (VDD and VSS pads each every 50 um, 16 um wide), at
the phase that the flow fixes before the grid (doc/plan.rst, Power grid).
The specification holds the straps to 25% of the M6 and M7 tracks, and that
limit is not relaxed.

## What is closed and what is open

Closed: the specification and its review tables (F1 to F24 in
doc/design_review.rst, F19 and F23 covered by runs r40 and r41), the
reference model and the bench (coverage 100% of lines and branches, every
draw at the figures of version 2.1, run r36), the reset rules of version
2.2 with their cases, the decision of every survivor of the eight mutant
draws (cases, proofs or a written argument, doc/test_plan.rst), the Murphi
models, the constraints of both grades and both modes, the seven-layer
technology derivation and its test, each grade's outline at 52% with the
floorplan check and its bad inputs, the spare cells and their lists, setup
and hold in both modes at every corner for both grades, the goals of
version 2.0 (880 MHz) and of version 3.0 (1.0 GHz: power, hold, die area),
the routed GDS of each grade, the hand-off views of each grade with their
checks, and the bump offsets of mirrored and rotated copies of each
(doc/integration.rst, Speed grades and Power).

Open (see `signoff/pending` and `runs/`):

* Review row F25, found in version 3.0 (runs r40 and r41): at power-up the
  AXI4-Lite ready and valid outputs, which are `clk_axi` flip-flops, can
  keep their power-up value until the first `clk_axi` edge after the block
  reset's release, since that reset stops `clk_axi`. The sign-off
  command's gate-level runs of the 1.0 GHz grade fail on it (the bench
  sees `awready`, `wready` and `arready` high while the reset holds), and
  `gatesim` of `fmu_fast` stands in `signoff/pending`. The 880 MHz
  grade's runs pass only because its flip-flops power up otherwise; the
  fault is in the RTL of both grades. The cure changes that RTL and the
  880 MHz layout, which this version keeps, so it is not made. Four-state
  runs of the workload on a layout netlist (`make stage-power`) fail on
  the same outputs, so that reading aid cannot be used on version 2.2 and
  later netlists.
* Static IR drop of the 880 MHz grade is 4.30% (VDD) and 4.63% (VSS)
  against 2.5%, worse than the 3.89% and 4.28% of versions 2.0 and 2.1
  (run r29), and that of the 1.0 GHz grade is 5.15% on VDD and 4.36% on VSS against 2.5% (run r41).
  The worst points are of the classes on record: VDD at clock leaf buffers
  in a macro row's pin channel at the north edge, which lies under a VSS
  pad column, and VSS west of the first macro column. In both the sideways
  run over M6 is most of the drop, and seven trials at the global route
  (run r28) found no floorplan, channel or density change within the strap
  limit that lowers the worst rail (doc/plan.rst, Drop budget of version
  2.0). The 1.0 GHz grade's tree of BUFx4 and BUFx8 raised its VDD drop
  against a tree with BUFx12f (run r40: 5.76% against 4.79% in run r39's
  trial), which drew 50.90 mW against the power goal of 50.5 mW. Only the
  block as drawn (R0) was analysed.
* The hold of `axi_aresetn` in scan shift is a port path whose margin the
  top's arrival decides; doc/integration.rst (Resets, Speed grades) gives
  the window of each grade (+23.8 ps for the 880 MHz grade on run r37's
  parasitics, +27.0 ps in shift and +22.0 ps in func for the 1.0 GHz grade on run r41's).
* Seven survivors of the eight draws are not decided by a case or a
  proof: the extra scoreboard reads (`--seed 4` 30, `--seed 5` 4), the
  route stage's tile-end reset value (`--seed 6` 1) and the flush request
  without `~axi_hold` (`--seed 3` 17), whose miters ended undecided (run
  r32; the flush miter again on version 2.2 in run r36), and the pending-buffer write clock (`--seed 2` 5, `--seed 6` 17)
  and a stale queue live flag (`--seed 3` 8), for which no proof was run.
  Each is listed with its argument in doc/test_plan.rst.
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
on the placed design, for each grade (the 1.0 GHz grade's beside the other
steps), runs the floorplan check on its bad inputs and the
property proof of the `axi_aresetn` synchronizer's window (`make
reset-window-proof`, with its bad input). It ends with a line
`N passed, M failed`.

`make signoff` builds both layouts from the committed files and runs, for
each level in turn, the whole sign-off (`signoff/fmu.toml`, then
`signoff/fmu_fast.toml`) and the project's own checks. `make views` and
`make GRADE=fast views` write each grade's hand-off views.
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
trials), `path-groups` (a stage's worst setup paths at SS grouped by the
part of the design that they cross), `spare-cells` (the list of spare cells) and `test-floorplan`. Results go to `build/`, which you can
make a link to a cache folder; every result is rebuilt from committed
files. The flow runs at `NUM_CORES` threads (8 by default), and its
results repeat exactly at a fixed count (the 880 MHz layout rebuilt at 2
and at 8 threads gave the same final DEF in version 3.0). `GRADE=fast`
builds every target for the 1.0 GHz grade from `constraints/fast` into
`build/fast`, with its own views, own checks and sign-off level
(`FAST_REPAIR=0` keeps the repair of the 880 MHz grade); `make
port-windows` gives a grade's `axi_aresetn` windows.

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
| `constraints/` | SDC for the functional and shift modes and for the flow; `constraints/fast` for the 1.0 GHz grade |
| `flow/` | flow settings and hooks (floorplan, macros, pins, grid, spare cells, scan, clock tree, repair, hold ECO, views) |
| `scripts/` | technology derivation, CI, feed points, and the project's own checks |
| `signoff/` | sign-off configurations of both levels, the locked limits, and the pending list |
| `doc/` | specification, plan, review table, test plan, models, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `formal/` | property proofs of surviving mutants with the open formal tools |
| `tools/` | everything that names a tool |
| `tests/` | tests of the project's scripts and their bad inputs |
