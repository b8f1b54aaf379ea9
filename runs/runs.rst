Runs
====

One row for each flow run that decided something. Slack is setup at SS
with 5% OCV and 35 ps of uncertainty on ``clk``, as the flow's own timer
reports it with ideal clocks before the clock tree. Overflow is the
global router's estimate where the run reached it. Area is standard-cell
and tap area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - 5a5b987
     - detailed placement
     - -27.4
     - -1064
     - not run
     - 1,352 gcell edges over the derated capacity (trial route)
     - not run
     - 12,079
     - ``r01_first_placement.rst``
