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

**Version 3.1** is laid out and signed off in both speed grades (runs r43
and r44):

* Under ring pressure the slot table closes the eight slots at the ring head
  (review row F26), so the retire stage takes two slots a cycle and a
  primitive larger than the ring keeps the rated throughput: the sustained
  workload's six full-screen triangles run at 1.000 quads per lane and
  cycle.
* A core-clock flip-flop (`u_reset.axi_outputs_open`) closes every AXI4-Lite
  output from the core edge after the block reset's second stage (L+2)
  until the first `clk_axi` edge after release (E+3), whatever state the
  flip-flops power up in (review row F25). Both grades' functional
  constraints time its paths to the outputs over a whole `clk_axi` period,
  with the reason and a port assertion of the bench.

The netlists fill the two outlines to 51.83% and 51.91% at the floorplan,
with the spare cells. `make power-up-starts` runs the bench's power-up from
256 random start states, and `make reset-xcheck` takes a clock gate model
that passes no edge on an unknown enable; CI runs both.
**Version 3.1 is commit 6908c98** (tag v3.1, local): the release run r45
(`runs/r45_release.rst`) built it from a clean clone with `make signoff`,
`make views` and `make GRADE=fast views` in 65 minutes, rebuilt the final
DEF of each level (as in runs r43 and r44) and repeated both sign-offs with
the same figures (SIGNOFF OPEN for each, `record` 19 of 19 for each), then
each grade's views and their tests. Commit 0a75bb5 adds the bench case
`slot_pressure_edge`, which holds the ring at exactly 16 free slots and
requires the slots at the ring head to stay open (doc/test_plan.rst, The
pressure level). The release run r47 (`runs/r47_release.rst`) repeated
`make signoff` from a clean clone of 0a75bb5: the same final DEFs and
figures, SIGNOFF OPEN for each level with only `ir` open, the gate-level
runs 24 of 24 on each with the new case. It did not rebuild the views,
whose inputs the bench does not change. The commits after 0a75bb5 change
the documents and the records only.

Earlier releases build from their own commits with `git checkout` and
`make signoff`: version 3.0 is 83e8d36 (tag v3.0), 2.2 is 017929a (tag
v2.2), 2.1 is 29cd5f2 (tag v2.1), 2.0 is ca6bd5c (v2.0), 1.4 is a9e5ae2
(v1.4), 1.3 is 7c67ca7 (v1.3), 1.2 is a5bbbd9 (v1.2), 1.1 is edbcc72 and
1.0 is 7543820. Versions 2.0 and 2.1 share the layout of run r29. Versions
1.3 and 1.4 build there as an ECO and a metal-only round on the rebuilt
layout of version 1.2; their scripts and patches stay in the tree at those
commits and are not part of the build of this version.

![Layout of the routed block: logic cells between twelve macros at the north and south edges](doc/images/fmu_layout.png)
![Layout of the 1.0 GHz grade](doc/images/fmu_fast_layout.png)

The pictures are made by `make readme-image` and `make GRADE=fast
readme-image` (flow/readme_image.tcl) from the layouts of runs r43 (880 MHz,
first) and r44 (1.0 GHz), with the wiring, the supply grid and the fill
cells left out. The six macro columns stand in the gaps between the chip's
pad columns, 25 um apart.

**Neither grade is signed off.** Each level passes every check of the
sign-off command but `ir`: static IR drop 4.45% on VDD and 5.75% on VSS for
the 880 MHz level `fmu` (run r43), 5.62% and 4.19% for the 1.0 GHz level
`fmu_fast` (run r44), against 2.5%. Both whole runs gave SIGNOFF OPEN with
28 checks passed, and so did the release run r45. The drop stands in
`signoff/pending`; neither verdict is SIGNOFF PASS.

## Targets and results

### 880 MHz grade (level `fmu`)

Layout and sign-off figures are from run r43, the whole sign-off of the
layout built at commit df39a6d (final DEF MD5 b5dc1d3c...), which the
release run r45 (commit 6908c98) rebuilt with the same DEF and figures.
Mutant figures are from the partial run of r43 after the bench's reset run
took its new start (commit 7fcb0ba), which run r45 repeated, and which run
r46 (partial) and the release run r47 repeated with the case
`slot_pressure_edge`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, both modes | slack >= 0 | +41.3 ps (func) | r43, sign-off `slack` |
| Hold at SS, TT and FF, both modes | slack >= 0 | +9.3 ps (FF) | r43, sign-off `slack` |
| Goals of version 2.0: setup and hold | >= +18.3 / +4.2 ps | +41.3 / +9.3 ps | r43, sign-off `goals` |
| Goal of version 2.0: power at TT on the sustained workload's strips | <= 44.84 mW | 44.60 mW | r43, sign-off `power`, `goals` |
| Layout netlist against the RTL | proved | pass | r43, sign-off `equiv`, `rtl` |
| Gate-level runs of the bench, both netlists | pass | 24 of 24 | r43, r47 (with `slot_pressure_edge`), sign-off `gatesim` |
| Insertion delay, `clk` / `clk_axi` | <= 350 / 420 ps | 236.4 / 223.0 ps at SS | r43, `make clocks` |
| Skew, `clk` / `clk_axi` | <= 80 ps | 29.6 / 8.5 ps at SS | r43, `make clocks` |
| Starting utilization | 52% (51.8% to 52.0%) | 51.83% with spare cells (51.69% without), 55.7% routed | floorplan check (CI), `make utilization` |
| Die outline | at most 22,660 um2 (goal) | 170.59 x 131.22 um, 22,384 um2 | r43, sign-off `goals` |
| SLVT share of logic cells | <= 32% | 8.5% of 55,541 logic cells (7.9% of placed instances, 3.7% of all) | r43, `make vt_mix` |
| Static IR drop per rail | <= 2.5% | 4.45% VDD, 5.75% VSS | r43, sign-off `ir` (missed; see below) |
| Power straps, M6 / M7 tracks | <= 25% | 21.4% / 24.0% | r43, `make straps` |
| Geometry above M7 | none | none | r43, `make straps`, `make views` |
| Latency, intake to dispatch | <= 9 cycles | 9 | r43, bench `latency` |
| Throughput, valid quads per lane per cycle, strips and full-screen triangles | >= 1.0 | 1.000 | r43, bench `workload` |
| Coverage of the RTL, lines and branches | >= 90% | 100% / 100% | r43, sign-off `coverage` |
| Mutants caught, default draw, all and control | >= 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (the two survivors proved equal on the unchanged merge stage, r32) | r43 (partial run at 7fcb0ba), r45, r46, r47, sign-off `mutants` |
| Placed instances | about 50,000 (estimate) | 55,541 logic cells (280 spare cells included) and 4,430 taps, 12 macros; 45,614 cells after synthesis | r43, `make vt_mix`, sign-off `size` |
| DRC and router checks | no marker beyond a stock block's | 0 | r43, sign-off `drc`, `routing` |
| Scan shift through every chain | all 8 chains | 8 of 8 pass (35 spare flip-flops exempt) | r43, `make scan-shift` |
| No unknown control output after reset, four states, no clock edge from an unknown gate enable | none | none, every AXI4-Lite output known from edge 3 | r43, `make reset-xcheck` |
| AXI4-Lite outputs low from the first stage of the block reset, from random start states | 256 runs pass | 256 of 256 | `make power-up-starts` (RTL) |
| Liberty models against the block | within 1% or 0.5 ps | largest 0.34 ps of 5.47 allowed | r43, `make views` |

### 1.0 GHz grade (level `fmu_fast`)

Layout and sign-off figures are from run r44, the whole sign-off of the
layout built at commit df39a6d (final DEF MD5 e8c8159a...), which the
release run r45 (commit 6908c98) rebuilt with the same DEF and figures.
Its mutants ran before the reset run's new start; run r45 repeated them
with it.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, both modes, `clk` at 1.000 ns | slack >= 0 | +52.4 ps | r44, sign-off `slack` |
| Hold at SS, TT and FF, both modes | slack >= 0 | +10.8 ps (FF) | r44, sign-off `slack` |
| Goal of version 3.0: hold | >= +4.2 ps | +10.8 ps (FF) | r44, sign-off `goals` |
| Goal of version 3.0: power at TT on the sustained workload's strips, macros at 3.41 and 2.28 mW | <= 50.5 mW | 50.11 mW | r44, sign-off `power`, `goals` |
| Die area (goal of the limits) | <= 22,700 um2 | 170.64 x 131.22 um, 22,391 um2 | r44, sign-off `goals` |
| Starting utilization | 52% (51.8% to 52.0%) | 51.91% with spare cells (51.76% without), 56.6% routed | floorplan check (CI), `make GRADE=fast utilization` |
| Insertion delay, `clk` / `clk_axi` | <= 350 / 420 ps | 313.2 / 292.3 ps at SS | r44, `make GRADE=fast clocks` |
| Skew, `clk` / `clk_axi` | <= 80 ps | 43.6 / 4.5 ps at SS | r44, `make GRADE=fast clocks` |
| SLVT share of instances | <= 32% | 17.5% of 57,629 logic cells (16.3% of placed instances, 8.0% of all instances) | r44, `make GRADE=fast vt_mix` |
| Static IR drop per rail | <= 2.5% | 5.62% on VDD and 4.19% on VSS | r44, sign-off `ir` (missed) |
| Power straps, M6 / M7 tracks | <= 25% | 21.4% / 24.0% | r44, `make GRADE=fast straps` |
| Geometry above M7 | none | none | `make GRADE=fast straps`, `make GRADE=fast views` |
| Gate-level runs of the bench, both netlists | pass | 24 of 24 | r44, r47 (with `slot_pressure_edge`), sign-off `gatesim` |
| Layout netlist against the RTL | proved | pass | r44, sign-off `equiv`, `rtl` |
| Latency and throughput | <= 9 cycles, >= 1.0 | 9, 1.000 | r44, bench |
| Coverage, lines and branches | >= 90% | 100% / 100% | r44, sign-off `coverage` |
| Mutants, default draw | >= 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (28 of 30 in r44, before the reset run's new start) | r45, r46, r47, sign-off `mutants` |
| DRC and router checks | no marker beyond a stock block's | 0 | r44, sign-off `drc`, `routing` |
| Scan shift through every chain | all 8 chains | 8 of 8 pass | r44, `make GRADE=fast scan-shift` |
| No unknown control output after reset | none | none | r44, `make GRADE=fast reset-xcheck` |
| Liberty models against the block | within 1% or 0.5 ps | largest 0.64 ps of 3.83 allowed | r44, `make GRADE=fast views` |

The drop is analysed with one feed point on each M7 strap under a pad of
the chip's bump field (VDD and VSS pads each every 50 um, 16 um wide), at
the phase that the flow fixes before the grid (doc/plan.rst, Power grid).
The specification holds the straps to 25% of the M6 and M7 tracks, and that
limit is not relaxed. Power is taken over the workload run up to the end of
its strips, as the whole run of versions 3.0 and earlier; the full-screen
triangles after them are a throughput case and are not in the figure.

## What is closed and what is open

Closed: the specification and its review tables (F1 to F26 in
doc/design_review.rst), the reference model and the bench (coverage 100% of
lines and branches), the reset rules of version 2.2 with their cases, the
AXI4-Lite outputs at a power-up reset (F25) and the throughput of
primitives larger than the ring (F26), the decision of every survivor of
the eight mutant draws (cases, proofs or a written argument,
doc/test_plan.rst), the Murphi models, the constraints of both grades and
both modes, the seven-layer technology derivation and its test, each
grade's outline at 52% with the floorplan check and its bad inputs, the
spare cells and their lists, setup and hold in both modes at every corner
for both grades, the goals of version 2.0 (880 MHz) and of version 3.0
(1.0 GHz: power, hold, die area), the gate-level runs of both grades, the
routed GDS of each grade, the hand-off views of each grade with their
checks, and the bump offsets of mirrored and rotated copies of each
(doc/integration.rst, Speed grades and Power).

Open (see `signoff/pending` and `runs/`):

* Static IR drop of the 880 MHz grade is 4.45% (VDD) and 5.75% (VSS)
  against 2.5% (run r43; 4.30% and 4.63% in run r37, version 2.2), and that
  of the 1.0 GHz grade is 5.62% on VDD and 4.19% on VSS (run r44; 5.15% and
  4.36% in run r41). The worst points are of the classes on record: VDD in a
  macro row's pin channel under a VSS pad column, and VSS west of the first
  macro column, beyond the outer VDD pad column. In both the sideways run
  over M6 is most of the drop, and seven trials at the global route (run
  r28) found no floorplan, channel or density change within the strap
  limit that lowers the worst rail (doc/plan.rst, Drop budget of version
  2.0). Nothing was tried for the drop in version 3.1. Only the block as
  drawn (R0) was analysed.
* The timing models leave out the paths of the flip-flop that closes the
  AXI4-Lite outputs through the block reset (constraints/views/fmu_model.sdc):
  the model writer takes no exception that names an end, and with those
  paths it gave the outputs' early arcs from that flip-flop alone. The
  integration notes give that flip-flop's own figures for the top.
* The hold of `axi_aresetn` in scan shift is a port path whose margin the
  top's arrival decides; doc/integration.rst (Resets, Speed grades) gives
  the window of each grade.
* Seven survivors of the eight draws are not decided by a case or a
  proof: the extra scoreboard reads (`--seed 4` 30, `--seed 5` 4), the
  route stage's tile-end reset value (`--seed 6` 1) and the flush request
  without `~axi_hold` (`--seed 3` 17), whose miters ended undecided (run
  r32; the flush miter again on version 2.2 in run r36), and the pending-buffer write clock (`--seed 2` 5, `--seed 6` 17)
  and a stale queue live flag (`--seed 3` 8), for which no proof was run.
  Each is listed with its argument in doc/test_plan.rst. The eight draws
  were not run again on the RTL of version 3.1; the default draw was.
* The entry-validity invariant is proved with slot position 0 exempt, and
  the miter with every validity bit set is undecided, so it is not proved
  that the validity bits never change an output (run r32). The property
  proofs (validity, slot table, routes) cover RTL that version 3.1 changes
  in the slot table and were not run again.
* Synthesis leaves the plain forms of entry validity and the closed flags
  ungated in the whole block, for a cause not found (run r26); the RTL's
  clock-gate wrappers stand in.
* `make stage-power` (four-state runs of the workload on a layout
  netlist) was not run on version 3.1.

## Use

The test command, which CI runs:

    make ci

It derives the seven-layer set-up, runs its test, runs the sign-off
command on the design description, the bench, coverage and the mutants, takes the
flow through global placement with its design, floorplan and scan checks,
proves the placed netlist equal to the RTL, and runs the early sign-off
on the placed design, for each grade (the 1.0 GHz grade's beside the other
steps), runs the floorplan check on its bad inputs, the
property proof of the `axi_aresetn` synchronizer's window (`make
reset-window-proof`, with its bad input), the four-state reset check and
the bench's power-up from 256 random start states (`make reset-xcheck
power-up-starts`). It ends with a line `N passed, M failed`.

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
part of the design that they cross), `spare-cells` (the list of spare cells), `power-up-starts` and `test-floorplan`. Results go to `build/`, which you can
make a link to a cache folder; every result is rebuilt from committed
files. The flow runs at `NUM_CORES` threads (8 by default), and its
results repeat exactly at a fixed count (the 880 MHz layout rebuilt at 2
and at 8 threads gave the same final DEF in version 3.0, and at 4 and 7
threads in version 3.1). `GRADE=fast`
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
