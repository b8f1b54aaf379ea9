r02: first routed layout and first whole sign-off
=================================================

The flow took the design from the RTL of commit 9d7c3a7 through clock
tree, routing and GDS on the seven-layer set-up (layout committed as
ab0dc54), in 3 min 48 s on eight threads. The whole sign-off then ran
once (``signoff run signoff/fmu.toml``, 34 minutes on four cores) and
passed 24 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01 (placement)
     - r02 (routed, sign-off)
   * - Setup slack at SS
     - -27.4 ps (ideal clocks)
     - +27.7 ps (extracted)
   * - Hold slack
     - not run
     - +8.4 ps at FF, +23.7 ps at SS
   * - Global-route overflow
     - 1,352 edges (trial)
     - 2 edges of one track
   * - Router violations
     - not run
     - 0
   * - Insertion and skew, ``clk`` at SS
     - not run
     - 250.1 ps, 22.5 ps
   * - Placed cells
     - 82,854
     - 88,344
   * - Utilization
     - 54.2%
     - 56.6%
   * - Static IR drop
     - not run
     - 24.7% (VDD), 23.4% (VSS)

The sign-off report's failing lines were::

    FAIL  structure    5 of 6 items passed
        fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": axi_wdata[16], ...
    ERROR routing      5 of 6 items passed
        error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 24.745 % (at most 2.5), 173 mV at u_pending.g_pair[0].g_side[1].u_bank.u_ram.u_macro
        fail drop/VSS: 23.398 % (at most 2.5), 164 mV at u_pipe.g_bank[2].u_ram.u_macro
    FAIL  drc          3 of 5 items passed
        fail rule/M5.W.3: 22 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
        fail rule/V1.S.3: 83 of 'Min. corner-to-corner spacing between two V1 instances'
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for fmu

Diagnosis and what followed:

* Unread inputs. No writable register has bits above 15, so the upper
  write data bits and their strobes are unread. They are listed under
  ``[[allow]]`` with that reason.
* Routing check. The derived set-up had kept V9, the cut between M9 and
  the pad layer, with no via left that uses it. V9 is now removed with M8
  and M9.
* IR drop. Of the 112 mW, 57 mW was the macros' Liberty placeholder
  energy, counted on top of the specification's 28 mW estimate. Sign-off
  now reads macro views without internal power. The drop map showed 85 to
  100 mV in the rows beside the macros and 10 to 27 mV elsewhere, so the
  macros' supply connection is the weak part of the grid. The M6 strap
  pitch goes from 5.94 to 3.78 um.
* DRC. Both rules are broken by vias of the power grid (macro supply
  stacks and the rail stacks under the M6 straps); the deck ran on 64 of
  320 windows.

Passed in this run, among others: bench (12 runs), coverage (100% lines,
99.3% branches), mutants (30 of 30, 19 of 20 in control logic), gatesim,
equiv, rtl, crossings, lvs, slack, clocks, electrical, sdc, constrained,
exceptions and goals (``bench_quads_per_lane_cycle`` 1.0,
``bench_latency_cycles`` 9).
