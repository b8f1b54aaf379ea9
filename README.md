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

**Version 1.3** adds a software flush (`CTRL` bit 1, and `STATUS` bit 26
`pipe_empty` to tell software when to write it) to the released layout of
version 1.2 as an ECO on its routed database, not as a new run of the flow.
The RTL and scripts of version 1.2 stay as they were, so `make` still
rebuilds that layout and checks it against its release before the ECO
starts. The RTL and bench changes are the patch `eco/flush.patch`, the ECO
is the script `eco/flush.tcl`, and its sign-off configuration is
`signoff/fmu_eco.toml` (doc/plan.rst, Version 1.3: flush ECO). Its figures
come from run r18 (`runs/r18_eco_signoff.rst`), the layout of commit
5e7fd52. **Version 1.3 is commit 7c67ca7** (tag v1.3): the release run r19
(`runs/r19_release.rst`) built both versions from a clean clone of it with
`make signoff` and repeated run r18 (the same final DEF, SIGNOFF OPEN with
`ir` open for both versions, `record` 16 of 16), then `make views`, `make
test-views` and `make eco-views`. Version 1.2 is commit a5bbbd9 (runs r14 and r15), version 1.1
commit edbcc72, version 1.0 commit 7543820; `git checkout` of any of them
builds it.

![Layout of the routed block: logic cells between twelve macros at the north and south edges](doc/images/fmu_layout.png)

The picture is made by `make readme-image` (flow/readme_image.tcl) from the
layout of run r18, with the wiring, the supply grid and the fill cells left
out. The six macro columns stand in the gaps between the chip's pad
columns, 25 um apart. The ECO's 840 cells sit in free sites of the
version 1.2 layout, which is otherwise unchanged.

**The block is not signed off.** The whole sign-off of the ECO (run r18)
passed every check but `ir`: static IR drop is 3.78% on VDD and 3.38% on
VSS against 2.5%, the drop of version 1.2, which stands in
`signoff/pending` for both configurations. `frozen` and `equiv` pass. The
verdict is SIGNOFF OPEN, not SIGNOFF PASS.

## Targets and results

Figures are from run r18, the ECO's layout (commit 5e7fd52). Run r14 gives
version 1.2's.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, both modes | slack >= 0 | +20.1 ps (func) | r18, sign-off `slack` |
| Hold at SS, TT and FF, both modes | slack >= 0 | +4.4 ps (shift, FF) | r18, sign-off `slack` |
| Goals of version 1.3: setup and hold no smaller than version 1.2's | >= +18.3 / +4.2 ps | +20.1 / +4.4 ps | r18, sign-off `goals` |
| Goal of version 1.3: power at TT on the sustained workload | <= 44.82 mW (r14 + 1%) | 44.40 mW | r18, sign-off `power`, `goals` |
| Layout of version 1.2 kept (ports, pins, pin order, outline, placement, clock tree) | unchanged but the added flip-flops | 7 of 7 items | r18, sign-off `frozen` |
| Layout netlist against the resynthesized RTL of version 1.3 | proved | 10,934 registers | r18, sign-off `equiv` |
| Insertion delay, `clk` / `clk_axi` | <= 350 / 420 ps | 254.3 / 236.4 ps at SS | r18, `make eco-checks` |
| Skew, `clk` / `clk_axi` | <= 80 ps | 28.4 / 1.8 ps at SS | r18, `make eco-checks` |
| Starting utilization | 52% | 50.6% at the held outline (waived, see below), 55.0% routed | floorplan check, r18 `make eco-checks` |
| Die outline | at most 22,660 um2 (goal) | 171.61 x 132.03 um, 22,658 um2 | r18, sign-off `goals` |
| SLVT share of logic cells | <= 32% | 13.2% | r18, `make eco-checks` |
| Static IR drop per rail | <= 2.5% | 3.78% VDD, 3.38% VSS | r18, sign-off `ir` (missed; see below) |
| Power straps, M6 / M7 tracks | <= 25% | 21.0% / 23.8% | r18, `make eco-checks` |
| Geometry above M7 | none | none | r18, `make eco-checks`, `make eco-views` |
| Latency, intake to dispatch | <= 9 cycles | 9 | r18, bench `latency` |
| Throughput, valid quads per lane per cycle | >= 1.0 | 1.000 | r18, bench `workload` |
| Placed instances | about 50,000 (estimate) | 55,703 cells, 4,445 taps, 12 macros | r18 |
| DRC and router checks | no marker beyond a stock block's | 0 | r18, sign-off `drc`, `routing` |
| Scan shift through every chain | all 8 chains | 8 of 8 pass (35 spare flip-flops exempt) | r18, `make eco-checks` |
| No unknown control output after reset | none | none | r18, `make eco-checks` |
| Liberty models against the block | within 1% or 0.5 ps | largest 0.67 ps of 5.39 allowed | r18, `make eco-views` |

The drop is analysed with one feed point on each M7 strap under a pad of
the chip's bump field (VDD and VSS pads each every 50 um, 16 um wide), at
the phase that the flow fixes before the grid (doc/plan.rst, Power grid).
The specification holds the straps to 25% of the M6 and M7 tracks, and that
limit is not relaxed.

## What is closed and what is open

RTL freeze: the RTL of version 1.2 (rtl/) is frozen at commit 62de1b0, and
version 1.3's RTL is that RTL with `eco/flush.patch` applied.

Closed: the specification and its review tables (F1 to F5 for version 1.3
in doc/design_review.rst), the reference models and the benches of both
versions (coverage 100% of lines and 99.3% and 99.4% of branches; mutants
28 of 30 and 19 of 20 for version 1.2, 29 of 30 and 19 of 20 for version
1.3, with flush mutants in the draw), the Murphi models, the constraints
for both modes, the seven-layer technology derivation and its test, setup
and hold in both modes at every corner, and two routed GDS: version 1.2
from `make gds` and version 1.3 from `make eco-layout`, on which every
sign-off check but `ir` passes. The ECO: the start check against release
run r15, the edit found from the netlist difference, the flush's cells in
free sites with only the touched nets rerouted, its two flip-flops stitched
into the nearest chains, 35 spare-cell clusters listed in
`eco/spare_cells.tsv`, `frozen` and `equiv` passing, and the hand-off views
rebuilt from it and checked.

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
  (+4.4 ps at FF) the top's arrival decides; doc/integration.rst (Resets)
  gives the window that the top must keep. Version 1.2's own hold goal
  (+7.4 ps) stays missed for version 1.2.
* Mutants that no test reaches stay listed with their argument: three
  entry-validity mutants of version 1.2's draw, and in version 1.3's two
  draws two of the same class and two in the pending-buffer write queues
  (doc/test_plan.rst). None is shown to be equivalent. One flush fault is
  reached by no case (a request taken in the very cycle in which a waiting
  flush acts).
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
runs the early sign-off on its synthesized netlist. It ends with a line
`N passed, M failed`.

`make signoff` builds version 1.2 and its ECO from the committed files and
runs the whole sign-off and the project's own checks on both: `signoff/fmu.toml`
on version 1.2, then `signoff/fmu_eco.toml` on version 1.3. The ECO's steps
can also run alone: `make eco-source` (the patched copy), `eco-synth` (its
reference netlist), `eco-start` (version 1.2, checked against its release),
`eco-layout` (the ECO stage, the final report and the GDS), `eco-checks`
(utilization, straps, clocks, chains, scan shift and the reset X check on
the ECO's layout), `eco-test-checks` (the start and chain checks on their
bad inputs) and `eco-views` (the hand-off views of the ECO's layout and
their tests).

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
| `eco/` | the flush of version 1.3: RTL and bench patch, ECO script, its make rules, the start checksum, the spare-cell list |
| `flow/` | flow settings and hooks (floorplan, macros, pins, grid, scan, clock tree, repair, hold ECO, views) |
| `scripts/` | technology derivation, CI, feed points, and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits, and the pending list |
| `doc/` | specification, plan, review table, test plan, models, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names a tool |
| `tests/` | tests of the project's scripts and their bad inputs |
