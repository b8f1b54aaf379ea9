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

**Version 1.2** is commit a5bbbd9. It lowers the power of version 1.1
without changing its function, outline, macros or grid. Its figures come
from run r14 (`runs/r14_release_candidate.rst`), the layout of commit
950a50a from the RTL of commit 62de1b0, and the release run r15 repeated
them from a clean clone of a5bbbd9 (`runs/r15_release.rst`): `make
signoff`, `make views` and `make test-views`, with the verdict SIGNOFF OPEN
(26 passed; open: `ir` and the hold goal), the same layout, slack, power,
drop and model comparison, and `record` 16 of 16. Version 1.1 is commit
edbcc72 (runs r11 and r12), version 1.0 commit 7543820 (runs r08 and r09);
`git checkout` of either commit builds it.

![Layout of the routed block: logic cells between twelve macros at the north and south edges](doc/images/fmu_layout.png)

The picture is made by `make readme-image` (flow/readme_image.tcl) from the
routed layout of run r14, with the wiring, the supply grid and the fill
cells left out. The six macro columns stand in the gaps between the chip's
pad columns, 25 um apart; the channels between the macros are held to 30%
cell density in global placement, so the logic gathers in the middle rows.

**The block is not signed off.** The whole sign-off of run r14 passed 26
checks. Two items stand in `signoff/pending`: `ir` (static IR drop, 3.78%
on VDD and 3.38% on VSS against 2.5%) and the project's goal on hold
(+4.2 ps against +7.4 ps; no slack is negative). Run r14 printed SIGNOFF
FAIL, since the hold goal had no pending row yet; with the row, the release
run r15 gave SIGNOFF OPEN, not SIGNOFF PASS.

## Targets and results

Figures are from run r14 (`runs/r14_release_candidate.rst`), the layout of
commit 950a50a from the RTL of commit 62de1b0. Run r11 gives version 1.1's.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, both modes | slack >= 0 | +23.7 ps (func), +5.207 ns (shift) | r14, sign-off `slack` |
| Hold at SS, TT and FF, both modes | slack >= 0 | +4.2 ps (shift, FF); +9.9 ps (func, FF) | r14, sign-off `slack` |
| Logic power at TT on the sustained workload (goal of version 1.2) | <= 17.8 mW | 14.56 mW (20.42 in r11) | r14, sign-off `power`, `goals` |
| Setup and hold no smaller than r11's (goals of version 1.2) | >= +18.3 / +7.4 ps | +23.7 / +4.2 ps, hold missed | r14, sign-off `goals` |
| Insertion delay, `clk` / `clk_axi` | <= 350 / 420 ps | 252.5 / 235.6 ps at SS | r14, `make clocks` |
| Skew, `clk` / `clk_axi` | <= 80 ps | 26.9 / 1.2 ps at SS | r14, `make clocks` |
| Starting utilization | 52% | 50.6% at the held outline (waived, see below), 54.6% routed | r14, floorplan check, `make utilization` |
| Die outline | at most 22,660 um2 (goal) | 171.61 x 132.03 um, 22,658 um2 | r14, sign-off `goals` |
| SLVT share of logic cells | <= 32% | 12.4% | r14, `make vt_mix` |
| Static IR drop per rail | <= 2.5% | 3.78% VDD, 3.38% VSS | r14, sign-off `ir` (missed; see below) |
| Power straps, M6 / M7 tracks | <= 25% | 21.0% / 23.8% | r14, `make straps` |
| Geometry above M7 | none | none | r14, `make straps`, `make views` |
| Latency, intake to dispatch | <= 9 cycles | 9 | r14, bench `latency` |
| Throughput, valid quads per lane per cycle | >= 1.0 | 1.000 | r14, bench `workload` |
| Placed instances | about 50,000 (estimate) | 54,863 cells, 4,445 taps, 12 macros | r14 |
| Global-route overflow | 0 | 0 | r14 |
| DRC and router checks | no marker beyond a stock block's | 0 | r14, sign-off `drc`, `routing` |
| Scan shift through every chain | all 8 chains | 8 of 8 pass | r14, `make scan-shift` |
| No unknown control output after reset | none | none | r14, `make reset-xcheck` |
| Liberty models against the block | within 1% or 0.5 ps | largest 0.67 ps of 5.38 allowed | r14, `make views` |

The drop is analysed with one feed point on each M7 strap under a pad of
the chip's bump field (VDD and VSS pads each every 50 um, 16 um wide), at
the phase that the flow fixes before the grid (doc/plan.rst, Power grid).
The specification holds the straps to 25% of the M6 and M7 tracks, and that
limit is not relaxed; the grid keeps to it. Run r10 drew the same grid at up
to 35% of the tracks as a trial only (trial E, beyond the limit: 4.55% and
3.97%), to learn how much the share limits the drop.

## What is closed and what is open

RTL freeze: the RTL (rtl/) is frozen at commit 62de1b0, the RTL of version
1.2 with its clock gates; the freezes at 7553c22 (version 1.1) and 9d7c3a7
(four lanes) are superseded. Mutants, coverage and the equivalence of the
flow's netlist ran again on it in run r14.

Closed: the specification and its review tables, the reference model and
the testbench (locked for version 1.2), coverage 100% of lines and 99.3% of
branches, the Murphi models, the lane count from trial synthesis
(doc/plan.rst, Sizing), the constraints for both modes, the seven-layer
technology derivation and its test, setup and hold in both modes at every
corner, and a routed GDS from `make gds` on which every sign-off check but
`ir` and the hold goal passes. The power of version 1.2: a breakdown of
version 1.1 and a budget by measure (doc/plan.rst, Power), clock gates for
the register groups that load while their value cannot change (synthesis
for sets of 8 to 16 bits; the RTL's clock-gate wrapper for groups of flags
and counter bits with a reset), each measure judged at the clock-tree stage
by `make stage-power` (run r13), and the logic power down from 20.42 to
14.56 mW. The hand-off views (`make views`) are built from that layout and
checked, the Liberty models against the block's own timing.

Open (see `signoff/pending` and `runs/`):

* Static IR drop is 3.78% (VDD) and 3.38% (VSS) against 2.5% (4.70% and
  4.51% in version 1.1), after six grid attempts (r02 24.7%, r03 8.99%,
  r06 to r09 5.61%; run r10: 5.47%, 11.8%, 4.70%) and the power recovery of
  version 1.2. The macros drop 10 mV at most. The misses are logic rows far
  from a pad column of their net: VDD in the channels of the macro rows on
  a VSS column (21 to 26 mV) and VSS at the west edge (18 to 24 mV), whose
  current the grid carries sideways on M6 only. `make ir-map`, `make
  power-map` and `make feed-currents` read the analysis; doc/plan.rst
  (Power grid) gives what limits it.
* Hold is +4.2 ps, under version 1.2's goal of +7.4 ps (run r11's hold), on
  `axi_aresetn` into `u_reset.axi_hold` and `u_reset.axi_reset` in scan
  shift at FF. The port's functional setup and its shift-mode hold leave
  these paths a window that this layout's clock arrivals narrow by about
  4 ps against run r11; the hold ECO keeps their setup at the goal.
  Taking the clk_axi branch one or two buffers up the tree narrowed it
  further (run r13). No slack is negative.
* Starting utilization is 50.6% at the floorplan, not the specification's
  52%: version 1.2 holds the outline of version 1.1, which was sized at
  52% with its larger netlist. The floorplan check prints this as a waiver
  with its reason and still fails a start above 52%.
* Seven mutants of run r14's draw survive (27 of 30 and 16 of 20 caught,
  both above the limits). The bench is locked for this version, so none got
  a better test. Three repeat the entry-validity class of version 1.1's
  survivors, one holds a clock gate open (the same function by
  construction), one keeps the reset from opening a flag group's gate (a
  weakness), and two lie in logic that version 1.2 did not change
  (doc/test_plan.rst, Mutants). None is shown to be equivalent; no formal
  proof was run.
* The hook that lengthens the macro straps into the bands
  (flow/pdn_macro_edges.tcl) left some rails of the bands with no stack at
  denser strap settings than the release grid (run r10), which the flow's
  supply check caught. The release grid passes that check and sign-off's
  `grid`.
* Synthesis gated no register group with a synchronous reset in this
  design, in any form of its enable (run r13); the RTL puts those groups
  behind the clock-gate wrapper itself. The cause was not found.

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
| `flow/` | flow settings and hooks (floorplan, macros, pins, grid, scan, clock tree, repair, hold ECO, views) |
| `scripts/` | technology derivation, CI, feed points, and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits, and the pending list |
| `doc/` | specification, plan, review table, test plan, models, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names a tool |
| `tests/` | tests of the project's scripts and their bad inputs |
