r05: hold repair in both modes and the hold ECO, on the layout of r03
=====================================================================

Run r03 missed hold from ``axi_aresetn`` into ``u_reset`` by up to 24.4 ps
(shift) and 12.4 ps (func, FF). This run kept the netlist, floorplan and
placement of r03 and redid the flow from the clock tree with the repair
of commit c61b970, then judged the routed layout with
``signoff run --only slack`` on its own output folder.

The causes, from the logs of r03 and of this run:

* The flow never timed the shift mode, where the miss is largest.
* The repair behind the tree found the miss in func and gave its fix back
  (``RSZ-9487``, setup repair did not win the slack back), because a delay
  on ``aresetn_sampled`` took setup from ``axi_output_open[3]``, which had
  about 3 ps at the slow corner. The endpoint itself has about 90 ps of
  setup, so a delay cell at its own pin is safe.
* The flow's timer gives the input paths timed from the mean-arrival
  reference pin no reconvergence credit. At FF it showed -23.8 ps where
  sign-off showed -12.4 ps, so its view of the pin is stricter, not looser.
  A generated clock's latency mixed across corners was looked for and not
  seen: the divider's gate output arrives at 94.42 ps at FF in a two-corner
  session and in a fast-only one.

The repair behind the tree now times func and shift at both corners. The
hold ECO after detailed routing inserted five cells: three on
``u_reset.aresetn_sampled/D`` (-22.8 to +11.3 ps), one on
``u_reset.axi_reset/D`` (-7.0 to +4.3 ps; a second cell of any threshold
voltage broke setup) and one on ``u_reset.axi_hold/D`` (-0.05 to +11.7 ps).
Its incremental route left no violation.

Sign-off slack in ps (setup / hold):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - r03
     - r05, repair only
     - r05, with the ECO
   * - func SS
     - +36.7 / -2.9
     - hold -1.2
     - +27.5 / +22.9
   * - func TT
     - +89.6 / -8.2
     - hold -6.9
     - +81.1 / +15.2
   * - func FF
     - +115.3 / -12.4
     - hold -11.5
     - +109.9 / +6.4
   * - shift SS
     - +5138.6 / -24.4
     - hold -26.2
     - +5134.1 / +22.9
   * - shift TT
     - +5414.9 / -24.0
     - hold -24.0
     - +5413.9 / +15.2
   * - shift FF
     - +5566.3 / -23.4
     - hold -25.0
     - +5564.9 / +2.9

``slack`` passed 36 of 36 items, and ``electrical`` 13 of 13 on the build
before the last, which differed only in a progress line. Setup at SS fell
by 9 ps because of the cell on ``axi_hold``, a pin that the flow's timer
had at -0.05 ps and sign-off had passed. The ECO times SS and FF only; TT
passed at sign-off.

Not met or not run: the repair left 2 gcell edges over capacity at global
route, against 0 allowed, and the run went on with the limit raised to 2
by hand (the router then cleared them). No whole sign-off, DRC, antenna or
clock check was run on this layout, and it keeps the grid of r03. The
layout of record is rebuilt from the two-lane netlist with the new grid.
