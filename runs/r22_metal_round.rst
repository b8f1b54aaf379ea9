r22: the metal-only round of version 1.4
========================================

The round ran on the final database of version 1.3, which ``make
metal-start`` took from ``build/eco/layout`` after checking its final DEF
against release run r19 (MD5 90680b7fa4207ada8754fd3889caa33b)::

    Start check: .../eco/layout/results/asap7/fmu/base/6_final.def equals the released layout (90680b7fa4207ada8754fd3889caa33b)

``make metal-layout`` (commit e3a2586) patched and synthesized the RTL of
version 1.4, ran ``eco/dispatch_held.tcl`` and the flow's final report and
GDS steps, in 19 s at 8 threads. One round was enough.

The round
---------

The script found the nets of the start layout by their drivers: the data
input of ``u_counters.dispatch_stall`` (``_35281_``, an AND of the inverted
core reset, ``disp_valid`` and the inverted ``disp_ready``), its QN
(``_05268_``), the ``STATUS`` read decode that version 1.3 built
(``eco_status_read_net``) and bit 27 of the counters' read value
(``_29556_``) in front of the load-enable gate of ``read_data[27]``. It took
the nearest free spares of each type::

    Metal ECO: used spare_2_1_3 (INVx1_ASAP7_75t_R) at (63.990, 39.150)
    Metal ECO: used spare_2_1_0 (NAND2x1_ASAP7_75t_R) at (64.746, 40.500)
    Metal ECO: used spare_2_0_4 (AO21x1_ASAP7_75t_R) at (64.314, 14.310)
    Metal ECO: rerouted 9 nets whose pins changed

At the global route, before the detailed route, the router's timing gave
the new paths these slacks:

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - Slack (ps)
   * - ``disp_ready`` (570 ps budget) to ``u_axi.read_data[27]``, setup
     - SS
     - +85.1
   * - ``u_counters.dispatch_stall`` to ``u_axi.read_data[27]``, hold
     - FF
     - +77.1

The NAND gate drives the 25 um wire to the AXI cluster with an 83 ps slew
at SS, so no inverter pair was used. The detailed route ended with 0
violations after six iterations, the filler found no gap, and the GDS merge
found no orphan cell.

Checks
------

A partial sign-off (``--only frozen,equiv,slack,rebuilt,goals``, out
folder /var/cache/so_metal_t1) and then a whole sign-off without
``--record`` (/var/cache/so_metal_w1, 28 min) ran on this layout while the
bench of version 1.4 was still being written. The whole run gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen`` (ports, pins, pin order, outline, placement, base layers, clock tree)
     - 7 of 7, 0 changes each; cells added, removed, resized and moved 0, nets rerouted 9
   * - ``equiv``
     - 10,934 of 10,934 registers and 556 of 556 outputs proved against the resynthesized RTL of version 1.4
   * - ``slack``
     - setup +20.07 ps (func, SS), hold +4.64 ps (shift, FF)
   * - ``power``, ``goals``
     - 44.401 mW (goal at most 44.84), 6 of 6 goals
   * - ``drc``, ``lvs``, ``routing``, ``rtl``, ``clocks``, ``sdc``
     - pass
   * - ``ir``
     - open, 3.78% VDD and 3.38% VSS, the drop of version 1.2
   * - ``bench``, ``coverage``, ``mutants``, ``gatesim``
     - failed: the bench of version 1.3 reads ``STATUS`` bit 27 as 0
   * - ``record``
     - failed: no row for ``fmu_metal`` before a run with ``--record``

Sign-off's hold of ``axi_aresetn`` into ``u_reset.axi_reset`` in scan shift
at FF rose from +4.39 ps (r19) to +4.64 ps, with the same cells on the
path. The port budget counts from the register nearest the mean clock
arrival, and the rerouted wires changed the coupling on one clock net
(``clkbuf_leaf_2_clk``, 39.63 to 39.56 fF), so another register
(``u_pipe.u_update.pq_record[35]`` in place of a pending-bank register)
became the reference. Setup at SS fell by 0.04 ps to +20.07.

``make metal-hold`` times hold at FF in both modes with the flow's timer
before and after the change. Of the 406 (func) and 605 (shift) endpoints
within 10 ps of the goal, none lost more than 0.01 ps, and the two
``axi_aresetn`` endpoints gained 0.01 ps::

    Hold compare: pass, no path near the goal got shorter; worst final slack 5.75 ps
    Hold compare: pass, no path near the goal got shorter; worst final slack 1.38 ps

The flow's timer reads the shift-mode paths about 3 ps lower than sign-off,
so the comparison judges only the change, and sign-off the goal.

``make metal-checks`` passed (utilization 55.0%, straps 21.0% and 23.8%,
clocks at every corner, 8 chains with the 35 spare flip-flops exempt, scan
shift 8 of 8, the reset X check, the floorplan check with the utilization
waiver), and ``make metal-test-checks`` saw the start check fail on a DEF
with one component moved and the hold comparison fail on a report with
0.5 ps taken off ``u_reset.axi_reset``. ``make metal-views`` rebuilt the
views and found the largest model difference 0.67 ps of 5.39 allowed.
