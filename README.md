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

**Version 1.4** adds `STATUS` bit 27 (`dispatch_held`: shader dispatch held
a record back in the last `clk_axi` period) to the released layout of
version 1.3 in the metals alone. Every cell of version 1.3 keeps its master
and its place, fill included, and three of the spare cells that version 1.3
placed are brought into use. `make` rebuilds version 1.2, checks it against
its release, applies the flush ECO of version 1.3, checks that against its
release, and then runs the round. The RTL and bench change is the second
patch `eco/dispatch_held.patch`, the round is the script
`eco/dispatch_held.tcl`, and its sign-off configuration is
`signoff/fmu_metal.toml` (doc/plan.rst, Version 1.4: dispatch-held status,
metal-only). Its figures come from run r23 (`runs/r23_metal_signoff.rst`),
the layout of commit 8ad797d. **Version 1.4 is commit a9e5ae2** (tag v1.4):
the release run r24 (`runs/r24_release.rst`) built all three versions from
a clean clone of it with `make signoff` and repeated run r23 (the same final
DEF, SIGNOFF OPEN with `ir` open for all three, `record` 16 of 16 each),
then the views of all three layouts and their tests.

**Version 1.3** added a software flush (`CTRL` bit 1, and `STATUS` bit 26
`pipe_empty`) to the released layout of version 1.2 as an ECO on its routed
database (`eco/flush.patch`, `eco/flush.tcl`, `signoff/fmu_eco.toml`;
doc/plan.rst, Version 1.3: flush ECO). Version 1.3 is commit 7c67ca7 (tag
v1.3, runs r18 and r19), version 1.2 commit a5bbbd9 (runs r14 and r15),
version 1.1 commit edbcc72, version 1.0 commit 7543820; `git checkout` of
any of them builds it.

![Layout of the routed block: logic cells between twelve macros at the north and south edges](doc/images/fmu_layout.png)

The picture is made by `make readme-image` (flow/readme_image.tcl) from the
layout of run r23, with the wiring, the supply grid and the fill cells left
out. It is the picture of version 1.3, since version 1.4 moves no cell. The
six macro columns stand in the gaps between the chip's pad columns, 25 um
apart.

**The block is not signed off.** The whole sign-off of version 1.4 (run
r23) passed every check but `ir`: static IR drop is 3.78% on VDD and 3.38%
on VSS against 2.5%, the drop of version 1.2, which stands in
`signoff/pending` for all three configurations. `frozen` (with base layers
and the clock tree) and `equiv` pass. The verdict is SIGNOFF OPEN, not
SIGNOFF PASS.

## Targets and results

Figures are from run r23, the layout of version 1.4 (commit 8ad797d). Runs
r18 and r14 give those of versions 1.3 and 1.2.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, both modes | slack >= 0 | +20.1 ps (func) | r23, sign-off `slack` |
| Hold at SS, TT and FF, both modes | slack >= 0 | +4.6 ps (shift, FF) | r23, sign-off `slack` |
| Goals of version 1.4: setup and hold no smaller than version 1.2's | >= +18.3 / +4.2 ps | +20.1 / +4.6 ps | r23, sign-off `goals` |
| Goal of version 1.4: power at TT on the sustained workload | <= 44.84 mW (r18 + 1%) | 44.40 mW | r23, sign-off `power`, `goals` |
| Layout of version 1.3 kept (ports, pins, pin order, outline, placement, base layers, clock tree) | unchanged | 7 of 7 items, 0 cells added, removed, resized or moved, 9 nets rerouted | r23, sign-off `frozen` |
| Layout netlist against the resynthesized RTL of version 1.4 | proved | 10,934 registers, 556 outputs | r23, sign-off `equiv` |
| Hold near its goal, before and after the metal-only round | no path shorter | none shorter (`axi_aresetn` +0.01 ps) | r23, `make metal-checks` |
| Insertion delay, `clk` / `clk_axi` | <= 350 / 420 ps | 254.2 / 236.4 ps at SS | r23, `make metal-checks` |
| Skew, `clk` / `clk_axi` | <= 80 ps | 28.4 / 1.8 ps at SS | r23, `make metal-checks` |
| Starting utilization | 52% | 50.6% at the held outline (waived, see below), 55.0% routed | floorplan check, r23 `make metal-checks` |
| Die outline | at most 22,660 um2 (goal) | 171.61 x 132.03 um, 22,658 um2 | r23, sign-off `goals` |
| SLVT share of logic cells | <= 32% | 13.2% | r23, `make metal-checks` |
| Static IR drop per rail | <= 2.5% | 3.78% VDD, 3.38% VSS | r23, sign-off `ir` (missed; see below) |
| Power straps, M6 / M7 tracks | <= 25% | 21.0% / 23.8% | r23, `make metal-checks` |
| Geometry above M7 | none | none | r23, `make metal-checks`, `make metal-views` |
| Latency, intake to dispatch | <= 9 cycles | 9 | r23, bench `latency` |
| Throughput, valid quads per lane per cycle | >= 1.0 | 1.000 | r23, bench `workload` |
| Placed instances | about 50,000 (estimate) | 55,703 cells, 4,445 taps, 12 macros | r23 |
| DRC and router checks | no marker beyond a stock block's | 0 | r23, sign-off `drc`, `routing` |
| Scan shift through every chain | all 8 chains | 8 of 8 pass (35 spare flip-flops exempt) | r23, `make metal-checks` |
| No unknown control output after reset | none | none | r23, `make metal-checks` |
| Liberty models against the block | within 1% or 0.5 ps | largest 0.67 ps of 5.39 allowed | r23, `make metal-views` |

The drop is analysed with one feed point on each M7 strap under a pad of
the chip's bump field (VDD and VSS pads each every 50 um, 16 um wide), at
the phase that the flow fixes before the grid (doc/plan.rst, Power grid).
The specification holds the straps to 25% of the M6 and M7 tracks, and that
limit is not relaxed.

## What is closed and what is open

RTL freeze: the RTL of version 1.2 (rtl/) is frozen at commit 62de1b0.
Version 1.3's RTL is that RTL with `eco/flush.patch` applied, and version
1.4's adds `eco/dispatch_held.patch`.

Closed: the specification and its review tables (F1 to F5 for version 1.3
and F6 to F9 for version 1.4 in doc/design_review.rst), the reference
models and the benches of all three versions (version 1.4: coverage 100% of
lines and 99.35% of branches, mutants 29 of 30 and 19 of 20 in the default
draw and 30 of 30 and 20 of 20 with `--seed 1`), the Murphi models, the
constraints for both modes, the seven-layer technology derivation and its
test, setup and hold in both modes at every corner, and three routed GDS:
version 1.2 from `make gds`, version 1.3 from `make eco-layout` and
version 1.4 from `make metal-layout`, on which every sign-off check but `ir`
passes. The metal-only round: the start check against release run r19, the
bit built from three spare cells with their inputs taken off their tie
cells, no cell added, removed, resized or moved, 9 nets rerouted, `frozen`
with base layers and the clock tree and `equiv` passing, no hold path near
its goal made shorter, the remaining spares listed in
`eco/spare_cells_remaining.tsv`, and the hand-off views rebuilt from it and
checked. The flush case that version 1.3 left unreached (a request taken in
the cycle in which a waiting flush acts) is now driven, and the flush
behaves as the specification states. The two write-queue mutants of version
1.3's `--seed 1` draw are caught by a new case.

Open (see `signoff/pending` and `runs/`):

* Static IR drop is 3.78% (VDD) and 3.38% (VSS) against 2.5%, the figure of
  version 1.2, after six grid attempts (r02 24.7%, r03 8.99%, r06 to r09
  5.61%; run r10: 5.47%, 11.8%, 4.70%) and the power recovery of version
  1.2. The misses are logic rows far from a pad column of their net, whose
  current the grid carries sideways on M6 only (doc/plan.rst, Power grid).
* Starting utilization is 50.6% at the floorplan, not the specification's
  52%: the outline of version 1.1 is held, which was sized at 52% with its
  larger netlist. The floorplan check prints this as a waiver with its
  reason and still fails a start above 52%.
* The hold of `axi_aresetn` in scan shift is a port path whose margin
  (+4.6 ps at FF) the top's arrival decides; doc/integration.rst (Resets)
  gives the window that the top must keep. Version 1.2's own hold goal
  (+7.4 ps) stays missed for version 1.2.
* Five entry-validity mutants (22, 32 and 105 of version 1.2's draw, 23 and
  106 of version 1.3's, the last two also survivors in version 1.4's
  default draw) stay listed with their argument. The equivalence checks of
  `make mutant-proofs` ended undecided on each (run r21), so none is proved
  equivalent. Further draws of version 1.4 (`--seed 2` to `--seed 7`) leave
  survivors in logic of versions 1.2 and 1.3 with no test (doc/test_plan.rst).
* Synthesis gated no register group with a synchronous reset in this
  design (run r13); the cause was not found.

## Use

The test command, which CI runs:

    make ci

It derives the seven-layer set-up, runs its test, runs the sign-off
command on the design description, the bench, coverage and the mutants, takes the
flow through global placement with its design, floorplan and scan checks,
proves the placed netlist equal to the RTL, and runs the early sign-off
on the placed design. For version 1.3 it applies the flush patch to a copy,
runs the sign-off command on that copy's bench, coverage and mutants, and
runs the early sign-off on its synthesized netlist, and does the same for
version 1.4 with both patches. It ends with a line
`N passed, M failed`.

`make signoff` builds version 1.2, its ECO and the metal-only round from
the committed files and runs the whole sign-off and the project's own checks
on all three: `signoff/fmu.toml` on version 1.2, `signoff/fmu_eco.toml` on
version 1.3, then `signoff/fmu_metal.toml` on version 1.4. The ECO's steps
can also run alone: `make eco-source` (the patched copy), `eco-synth` (its
reference netlist), `eco-start` (version 1.2, checked against its release),
`eco-layout` (the ECO stage, the final report and the GDS), `eco-checks`
(utilization, straps, clocks, chains, scan shift and the reset X check on
the ECO's layout), `eco-test-checks` (the start and chain checks on their
bad inputs) and `eco-views` (the hand-off views of the ECO's layout and
their tests). Those of version 1.4 are `metal-source`, `metal-synth`,
`metal-start` (version 1.3, checked against its release), `metal-layout`,
`metal-hold` (hold at FF before and after the round), `metal-checks`,
`metal-test-checks` and `metal-views`. `make mutant-proofs` runs the
equivalence checks of the surviving mutants (up to two and a half hours, outside CI;
it fails while any check is undecided).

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
netlist). Results go to `build/`, which you can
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
| `eco/` | the flush of version 1.3 and the metal-only change of version 1.4: RTL and bench patches, ECO scripts, their make rules, the start checksums, the spare-cell lists |
| `flow/` | flow settings and hooks (floorplan, macros, pins, grid, scan, clock tree, repair, hold ECO, views) |
| `scripts/` | technology derivation, CI, feed points, and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits, and the pending list |
| `doc/` | specification, plan, review table, test plan, models, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names a tool |
| `tests/` | tests of the project's scripts and their bad inputs |
