r40: first whole sign-off of level ``fmu_fast`` (outline of 471 rows)
=====================================================================

The first closed layout of the 1.0 GHz grade (run r39): 471 rows of 3,085
sites, setup repair at high effort with area at its stock price, the slot
table's gates in SLVT and a tree of BUFx4 and BUFx8, built at commit
872c508. ``signoff run signoff/fmu_fast.toml --record`` ran at commit
8e55f48 (the pending row for the drop added) and took 26 minutes::

    PASS  slack        36 of 36 items passed, 224 s
    PASS  routing      6 of 6 items passed, 401 s
    FAIL  gatesim      12 of 24 items passed, 412 s
            fail synth/test=workload: fails from seed2: BENCH FAIL 5 errors, after: [2] ERROR AXI4-Lite
            ready or valid high while its reset holds: awready 1 wready 1 bvalid 0 arready 0 rvalid 0
            (and the same for each of the twelve runs of the synthesized netlist)
    PASS  drc          3 of 3 items passed, 450 s
    PASS  mutants      2 of 2 items passed, 534 s
    PASS  power        3 of 3 items passed, 560 s
    OPEN  ir           0 of 2 items passed, 599 s
            fail drop/VDD: 5.7576 % (at most 2.5), 40.3 mV at clkbuf_leaf_120_clk (78.678, 127.17)
            fail drop/VSS: 4.1077 % (at most 2.5), 28.8 mV at _78997_ (17.631, 9.18)
    PASS  exceptions   3 of 3 items passed, 1550 s
    PASS  constrained  19 of 19 items passed, 1550 s
    PASS  clocks       13 of 13 items passed, 1550 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=22473 ... power_mw=50.2003 setup_slack_ns=0.039371 hold_slack_ns=0.009915
    SIGNOFF FAIL fmu_fast (not signed off): 27 passed; failed: gatesim; open: ir

Every other check passed: lock, design, bench, coverage, mutants, equiv,
rtl, structure, crossings, placement, macros, grid, routing, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, rebuilt and goals (power 50.20 mW against 50.5, hold +9.9 ps
against +4.2, die 22,473 um² against 22,700).

The gate-level failure
----------------------

Each of the twelve bench runs of the synthesized netlist fails with the
gate-level run's seed 2 (its random power-up values), and each of the
twelve runs of the layout netlist passes. The bench starts with both resets
low from power-up and finds ``awready`` and ``wready`` high at cycles 2 to 6
(``build/signoff/fmu_fast/gatesim/synth/run.test=workload.seed2.log``)::

    fmu_tb: test workload, seed 1, period 1.000 ns, power-up resets both
    [2] ERROR AXI4-Lite ready or valid high while its reset holds: awready 1 wready 1 bvalid 0 arready 0 rvalid 0
    ...
    [6] ERROR AXI4-Lite ready or valid high while its reset holds: awready 1 wready 1 bvalid 0 arready 0 rvalid 0

The RTL explains it (``rtl/fmu_axi_slave.sv``, ``rtl/fmu_clock_div.sv``):
``awready`` and ``wready`` are the ``clk_axi`` flip-flop ``write_ready``,
reset by ``axi_reset`` at ``clk_axi`` edges, and the divider that makes
``clk_axi`` is held by the block reset, so ``clk_axi`` stops after L+1 or
L+2. At power-up the divider's and the gate's state are unknown, and when no
``clk_axi`` edge comes before the clock stops, the flip-flop keeps its
power-up value until E+3. The same holds for ``bvalid`` and ``rvalid``. The
880 MHz grade's netlists and this grade's layout netlist pass with the same
seeds only because their flip-flops power up otherwise; the defect is in the
RTL of version 2.2 for both grades. The four-state run of the workload on
the tree's netlist (``make GRADE=fast stage-power``, run r39) shows the same
outputs unknown in the same cycles.

It is review row F25. The cure is a change of the ``clk_axi`` reset at
power-up, which changes the RTL of both grades and so the 880 MHz layout
that version 3.0 keeps; it is not made here. ``signoff/pending`` lists the
runs of the synthesized netlist (``fmu_fast:gatesim:synth/*``) with this
reason.

Outline
-------

After this run the first CI run of the grade's flow found that the change
of repair settings had moved the netlist at the floorplan: 51.66% with the
spare cells on 471 rows, below the floorplan check's window (run r39). The
grade was sized again to 470 rows of 3,080 sites, and run r41 signs off
that layout. This run's figures stand for the layout on 471 rows only.
