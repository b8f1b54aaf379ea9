r27: spare cells placed by the flow
===================================

Version 1.3 placed its spare cells in the ECO. Version 2.0 places them in a
stage of the flow (``flow/spares.tcl``), after global placement and ahead of
the scan stitch, so that the layout carries them from the start and a later
metal-only change can use them. The stage was first run on the outline of
version 1.4 in a build folder of its own, then in the layout of run r29.

Each cluster is NAND2, NOR2, two inverters, AO21, AO22 and ``SDFHx1``, with
every input, the flop's clock, scan enable and scan input included, tied to
the cluster's own ``TIELOx1``. The gates and tie nets are kept from repair.
The flop is left free::

    Spare cells: 35 clusters of 8 cells, 280 cells and 31.13 um2 in all, 0 squares skipped
    Scan stitch: 10934 scan flops, 35 spare flops left out

.. list-table::
   :header-rows: 1

   * - Check
     - Outline of version 1.4 (first run)
     - Outline of version 2.0 (run r29)
   * - Floorplan check, without and with spares (F13)
     - 50.86%, 51.01% (fails the range, as it must)
     - 51.73%, 51.87% (passes, 51.8% to 52.0%)
   * - Chain check (F14)
     - 8 chains, 10,934 flops, 35 spare flops exempt
     - 8 chains, 10,934 flops, 35 spare flops exempt
   * - Scan shift
     - PASS, 8 chains
     - PASS, 8 chains, 1,366 or 1,367 flops each
   * - Clock tree sinks
     - 10,958, as without spares
     - as in the first run
   * - Legalisation
     - 274 of 280 cells moved, at most 1.62 um
     -

The floorplan check was seen to fail on three bad inputs: a start far above
the range (``tests/cases/floorplan_bad.def``), the floorplan without its
taps (``floorplan_without_taps.sed``, 51.24% with spares at a trial
outline), and a spare flop placed ahead of its nearest scan flop in a chain
(``spare_flop_chained.tcl``: "chain 0 takes the spare flop spare_0_0_6").
These were run by hand from a scratch makefile, not by a make target.

The tie cells each drive 17 pins, and repair reports that it may not
buffer them (kept from repair). Sign-off's ``electrical`` check in run r29
judges those nets. A spare flop kept from repair was also tried and did
not stop the tree builder here, but the flops stay free, as in version 1.3.
