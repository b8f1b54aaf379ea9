Fragment merging unit integration notes
=======================================

The fragment merging unit (``fmu``) is a flat hardened block that sits between
the rasterizer and shader dispatch of one shader cluster, and the GPU places
48 copies of it. It is built on the ASAP7 seven-layer stack, runs on one
880 MHz clock and has no power domains. Its core is planned at about
154 x 118 um (an estimate, see *Fragment merging unit plan*, section
Floorplan), and the LEF abstract gives the real outline. Behaviour at the
ports is specified in *Fragment merging unit interface*.

Hand-off views
--------------

The Makefile builds every view from the routed database into ``build/``.
None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - Routed layout merged with the cells and the twelve macros. Metal M1 to
       M7 only.
   * - LEF abstract
     - Outline, signal pins with their layers, VDD and VSS pins, and
       obstructions on M1 to M7.
   * - Liberty
     - One timing model for each corner: SS (0.63 V, 100 C), TT (0.7 V, 25 C)
       and FF (0.77 V, 0 C). Each is written from the routed block with one
       corner loaded, from an SDC without the driving cells of the ports.
       Paths inside the block are not in the model.
   * - Netlist
     - Final Verilog netlist with the scan chains stitched and the macros as
       instances.
   * - SPEF
     - Parasitics extracted from the final layout, at maximum RC for the slow
       corner and minimum RC for the fast one.
   * - SDC
     - The block's constraints for the ``func`` and ``shift`` modes.
   * - Technology script
     - The build-time script that derives the seven-layer set-up from the
       installed kit, removing M8, M9, their vias and their extraction
       entries. Use the same set-up at the chip level.

The macros' timing view is typical-only and carries a 10% derate, and their
power view is a placeholder. Figures that rest on them are estimates.

Pins
----

Every port is registered at the block boundary, and no combinational path
crosses the block. The LEF abstract gives the exact pin positions.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 12 28

   * - Pins
     - Count
     - Edge
     - Layers
     - Clock
   * - ``rast_valid``, ``rast_ready``, ``rast_data[639:0]``
     - 642
     - west
     - M4, M6
     - ``clk``
   * - ``disp_valid``, ``disp_ready``, ``disp_data[511:0]``
     - 514
     - east
     - M4, M6
     - ``clk``
   * - ``axi_`` (AXI4-Lite slave and ``axi_aresetn``)
     - 107
     - south
     - M5
     - ``clk_axi`` (internal)
   * - ``axi_phase``
     - 1
     - south
     - M5
     - ``clk``
   * - ``clk``, ``rst_n``
     - 2
     - south
     - M5
     - ``clk``
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - south
     - M5
     - ``clk``

The south pins lie between the scoreboard and pending-buffer macros. The
block routes signals on M2 to M7 and its power grid on M6 and M7, and the
stack ends at M7, so chip-level nets cannot cross over the block.

Clocks
------

``clk`` is the only clock input. It runs at 880 MHz in functional operation
and at 100 MHz in scan shift. The block builds one tree from the ``clk`` pin,
with targets of at most 350 ps of insertion delay on ``clk``, 420 ps on
``clk_axi`` and 80 ps of skew in each domain. The port registers are balanced
to the mean arrival of the tree, and the rasterizer and dispatch neighbours
must balance their port registers to the same arrival. The runs table gives
the insertion delay of the latest layout.

``clk_axi`` is made inside the block by a clock gate that passes every second
``clk`` edge, and it does not leave the block. The AXI4-Lite master finds its
edges from ``axi_phase``. It drives and samples the ``axi_`` ports only at the
``clk`` edges that end a cycle in which ``axi_phase`` is high, which are the
rising edges of ``clk_axi``. At the chip level these are two-cycle paths of
``clk``. Time them against a divided clock on the master's side, or with a
multicycle of 2 whose written reason is the ``axi_phase`` enable. ``clk_axi``
stops while ``rst_n`` is low, and its first edge after release is given in
*Fragment merging unit interface*, section Clocks.

Resets
------

Both resets are synchronous and active low, so ``clk`` must run while they
are asserted. Assert both together at power-up. The effect of each reset is
specified in *Fragment merging unit interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum length
     - Notes
   * - ``rst_n``
     - 4 core cycles
     - Block reset. Quads and records in flight are lost. ``clk_axi`` stops,
       and the AXI4-Lite side keeps its state, so a transfer accepted before
       the reset is answered afterwards with its original response.
   * - ``axi_aresetn``
     - 2 core cycles
     - AXI4-Lite slave and configuration registers. Outstanding transfers
       are abandoned. It takes effect also while ``rst_n`` is low.

No port accepts a transfer while the logic behind it is in reset. Drive
``axi_aresetn`` like the other ``axi_`` inputs, changing only at ``clk_axi``
edges, because it is sampled inside by core-clock flip-flops.

Port timing budgets
-------------------

The budgets below are the time allowed outside the block. They count from
the mean clock arrival at the block's port registers, with input and output
``-min`` at 0. The block assumes a ``BUFx4_ASAP7_75t_R`` driving each input
and a load of 5 fF on each output. A weaker driver or a larger load uses part
of the budget, and the block's timing must then be rechecked.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``rast_``
     - ``clk``
     - 510
     - 510
   * - ``disp_``
     - ``clk``
     - 570
     - 570
   * - ``axi_``
     - ``clk_axi``
     - 910
     - 910
   * - ``axi_phase``
     - ``clk``
     -
     - 570
   * - ``rst_n`` and ``scan_`` in ``func``
     - ``clk``
     - 510
     - 570
   * - ``scan_`` in ``shift``
     - ``clk`` at 10 ns
     - 40% of the period
     - 40% of the period

Power
-----

The supply pins are ``VDD`` and ``VSS``, at 0.7 V nominal. The block's grid
is fed from the chip's bump field on M7 and assumes this bump plan:

* VDD bumps and VSS bumps each lie on a 50 um square grid, the two grids
  offset by half a pitch in x and y.
* Pads are 16 um wide, and each feeds every M7 strap of its net under it.
* The block's origin is at the fixed position on that field that the
  power-grid script states.

Place every copy of the block at that position plus a multiple of 50 um in x
and y, so that each copy sees the same bumps over the same straps. At any
other offset, the static IR analysis must be run again.

Static IR drop is limited to 2.5% per rail (17.5 mV at 0.7 V). The block is
signed off against the whole 17.5 mV with its feed points at the bumps. If
the chip puts a grid level between the bumps and the block, the drops of the
two levels add, so the limit must be split between them. The block's limit
is then tightened to its share and the block is checked again. Power for IR
uses the estimates of 3.0 mW for each scoreboard macro and 2.0 mW for each
pending-buffer macro (28 mW for the twelve), and the logic's power from the
sustained workload. The runs table gives the latest total.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
stitched by location after placement. ``scan_en`` high selects shift, and
``clk`` then runs at 100 MHz. The clock gate passes every edge while
``scan_en`` is high, so the ``clk_axi`` registers shift with the rest.
Hold ``scan_en`` low in functional operation. The RTL drives ``scan_out``
low, so the chains exist only in the netlist. ASAP7's scan flop has an
inverted output, so data can invert along a chain, and the netlist gives the
order of each chain. With about 16,000 flip-flops (estimate), a chain is
about 2,000 flops long.

Status
------

The block is not signed off yet. The README carries the current state, the
runs table the latest figures, and ``signoff/pending`` lists each open item
with its figure. Until sign-off passes, views are handed over from the best
routed database, and any figure taken from them is provisional.
