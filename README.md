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

**Version 2.2** makes the RTL ready for a second speed grade at 1.0 GHz
and is released on the 880 MHz grade. At 1.0 ns the structure of version
2.1, which took `axi_aresetn` into core flip-flops at the core edge in the
middle of a `clk_axi` period and closed the AXI4-Lite ready and valid
outputs from them, leaves 55 ps on each side of that edge. The trials at
1.0 GHz (run r35) missed by more than 50 ps only there, by 61.9 and
69.6 ps. In version 2.2
every AXI4-Lite port path is timed over a whole `clk_axi` period:
`axi_aresetn` is taken at the `clk_axi` edges, a core-clock synchronizer
takes it while `rst_n` holds `clk_axi` stopped (so a pulse inside `rst_n`,
or an `axi_aresetn` released before `rst_n`, resets the AXI4-Lite side at
the first `clk_axi` edge after release), every ready and valid output is a
`clk_axi` flip-flop closed from the first stage of the block reset, and a
handshake on the first `clk_axi` edge that samples `axi_aresetn` low is
abandoned. doc/interface.rst (Clocks, Resets) states the changed rules, the
bench has five new reset cases, and at 1.0 GHz every path group is within
50 ps of the period (run r35, trial C). The changed netlist reads 52.10% on
the outline of version 2.0, so the outline grew by one row and seven sites
by the rule of version 2.0 (51.87% with the spare cells, 170.59 x
131.22 um), with the bump phase at the die's centre. The fast grade's
constraints are in `constraints/fast` (`make GRADE=fast`); it is not
closed, and version 3.0 is planned to close and sign it off as a level of
its own. **Version 2.2 is commit 017929a** (tag v2.2, local): the release
run r38 (`runs/r38_release.rst`) built it from a clean clone with `make
signoff`, rebuilt run r37's final DEF and repeated its sign-off (SIGNOFF
OPEN with `ir` open, `record` 17 of 17), then the views and their tests.

Earlier releases build from their own commits with `git checkout` and
`make signoff`: version 2.1 is 29cd5f2 (tag v2.1), 2.0 is ca6bd5c (v2.0),
1.4 is a9e5ae2 (v1.4), 1.3 is 7c67ca7 (v1.3), 1.2 is a5bbbd9 (v1.2), 1.1 is
edbcc72 and 1.0 is 7543820. Versions 2.0 and 2.1 share the layout of run
r29. Versions 1.3 and 1.4 build there as an ECO and a metal-only round on
the rebuilt layout of version 1.2.

![Layout of the routed block: logic cells between twelve macros at the north and south edges](doc/images/fmu_layout.png)

The picture is made by `make readme-image` (flow/readme_image.tcl) from the
layout of run r37, with the wiring, the supply grid and the fill cells left
out. The six macro columns stand in the gaps between the chip's pad
columns, 25 um apart.

**The block is not signed off.** The whole sign-off of version 2.2 (run
r37) passed every check but `ir`: static IR drop is 4.30% on VDD and 4.63%
on VSS against 2.5%, which stands in `signoff/pending`. The verdict is
SIGNOFF OPEN, not SIGNOFF PASS.

## Targets and results

Layout and sign-off figures are from run r37, the layout of commit 19ece13,
which the release run r38 of commit 017929a rebuilt with the same figures.
Mutant figures are from run r36, the bench of version 2.2.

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

The drop is analysed with one feed point on each M7 strap under a pad of
the chip's bump field (VDD and VSS pads each every 50 um, 16 um wide), at
the phase that the flow fixes before the grid (doc/plan.rst, Power grid).
The specification holds the straps to 25% of the M6 and M7 tracks, and that
limit is not relaxed.

## What is closed and what is open

Closed: the specification and its review tables (F1 to F24 in
doc/design_review.rst), the reference model and the bench (coverage 100%
of lines and branches, every draw at the figures of version 2.1, run r36),
the reset rules of version 2.2 with their cases, the decision of every
survivor of the eight mutant draws (cases, proofs or a written argument,
doc/test_plan.rst), the Murphi models, the constraints of both grades and
both modes, the trials of the 1.0 GHz grade, the seven-layer technology
derivation and its test, the outline at 52% with the floorplan check and
its bad inputs, the spare cells and their list, setup and hold in both
modes at every corner, the goals of version 2.0, the routed GDS on which
every sign-off check but `ir` passes, the hand-off views with their
checks, and the bump offsets of mirrored and rotated copies
(doc/integration.rst, Power).

Open (see `signoff/pending` and `runs/`):

* Static IR drop is 4.30% (VDD) and 4.63% (VSS) against 2.5%, worse than
  the 3.89% and 4.28% of versions 2.0 and 2.1 (run r29). The worst points
  are two clock leaf buffers: VDD in a macro row's pin channel at the north
  edge, which lies under a VSS pad column, and VSS west of the first macro
  column. The causes are those of version 2.0: in both the sideways run
  over M6 is most of the drop, and seven trials at the global route (run
  r28) found no floorplan, channel or density change within the strap
  limit that lowers the worst rail (doc/plan.rst, Drop budget of version
  2.0). Only the block as drawn (R0) was analysed.
* The 1.0 GHz grade is not closed: at global route its S3 group misses by
  12.8 ps at the slot table's clock gates (run r35, trial C). Version 3.0
  closes and signs it off.
* The hold of `axi_aresetn` in scan shift is a port path whose margin the
  top's arrival decides; doc/integration.rst (Resets) gives the window
  (at least 23.9 ps in run r37).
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
on the placed design, runs the floorplan check on its bad inputs and the
property proof of the `axi_aresetn` synchronizer's window (`make
reset-window-proof`, with its bad input). It ends with a line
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
trials), `path-groups` (a stage's worst setup paths at SS grouped by the
part of the design that they cross), `spare-cells` (the list of spare cells) and `test-floorplan`. Results go to `build/`, which you can
make a link to a cache folder; every result is rebuilt from committed
files. The flow runs at `NUM_CORES` threads (8 by default), and its
results repeat exactly at a fixed count. `GRADE=fast` builds every target
for the 1.0 GHz grade from `constraints/fast` into `build/fast`
(`FAST_REPAIR=0` keeps the repair of the 880 MHz grade); its sign-off
configuration joins with version 3.0.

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
| `signoff/` | sign-off configuration, the locked limits, and the pending list |
| `doc/` | specification, plan, review table, test plan, models, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `formal/` | property proofs of surviving mutants with the open formal tools |
| `tools/` | everything that names a tool |
| `tests/` | tests of the project's scripts and their bad inputs |
