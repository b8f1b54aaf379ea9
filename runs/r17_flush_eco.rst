r17: the flush ECO, from the netlist difference to a routed layout
==================================================================

The ECO of version 1.3 was built on the routed database of version 1.2,
which ``make gds`` rebuilt from commit 239baef with the final DEF of release
run r15 (MD5 757a7cd9a42257c2060fa5b4042447c6). Each round below ran ``make
eco-layout`` (patch, synthesis of the patched RTL, ECO stage, final report
and GDS; 23 s at 8 threads) and was judged on the router's timing at the
global route before the detailed route, then on sign-off's ``equiv``,
``frozen`` and ``structure``.

Finding the edit
----------------

A random simulation of both netlists (``read_data`` and every other register
from the same random values, 1,024 patterns) found that, besides the two
new flip-flops, only the 512 slot flags take a different next state. The
new synthesis spreads the flush over every slot's gates, so its changed cone
has no counterpart in the old netlist. The idle close of the old netlist is
one net (``_23956_``), and the edit at it closes the open slots. For the
close at allocation, trials at the two nets most like it left registers
different:

.. list-table::
   :header-rows: 1

   * - Edit besides the idle close
     - Registers different (1,024 patterns)
   * - none
     - 22
   * - ``_24572_`` AND the inverted flush
     - 18
   * - ``_24761_`` AND the inverted flush
     - 31
   * - both
     - 27
   * - the flush at every slot's flag inputs
     - 0

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Setup, global route (ps)
     - Result
   * - 1
     - one NOR gate of the flush and the stall drives 16 buffers and 16
       inverters
     - -547.1 at ``g_flags[0].open_word[15]``
     - the stall arrives late and one gate drives the whole table
   * - 2
     - each flag group takes the stall from the nearest existing net
     - +5.8 at ``g_flags[5].close_word[11]``
     - a cell and a net shared the name ``eco_flush_apply_0``: sign-off's
       netlist reader stopped
   * - 3, 4
     - SLVT slot gates halfway between driver and flag; nets named apart
       from cells
     - +6.4 at ``u_reset.axi_output_open[1]``, flags from +35.9
     - ``equiv`` failed on ``u_axi.read_data[26]``; ``frozen`` failed on the
       35 spare flip-flops as added clock sinks
   * - 5
     - the ``STATUS`` decode rebuilt from the address nets (the first used a
       net that the random patterns matched by chance); spare flip-flops
       listed under ``except``
     - +6.4
     - ``equiv``, ``frozen``, ``structure`` pass; sign-off hold +3.9 ps at
       ``u_reset.axi_hold`` in shift at FF, under the 4.2 ps goal
   * - 6
     - the hold buffer of ``u_reset.axi_hold`` takes the LVT cell of its
       footprint
     - +4.7 (``u_reset.axi_hold``)
     - sign-off hold +4.4 ps, setup +20.1 ps

Round 5's partial sign-off (``--only`` every layout check, 25 minutes)::

    PASS  frozen       7 of 7 items passed, 182 s
            note: clock_tree: frozen.except allows 37 changes
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  slack        36 of 36 items passed, 211 s
    FAIL  ir           0 of 2 items passed, 616 s
            fail drop/VDD: 3.7817 % (at most 2.5), 26.5 mV at clkbuf_leaf_72_clk (29.106, 127.71)
            fail drop/VSS: 3.3847 % (at most 2.5), 23.7 mV at hold11952 (2.457, 41.58)
    PASS  rtl          6 of 6 items passed, 786 s
    FAIL  goals        3 of 6 items passed, 0 s
            fail hold_slack_ns: 0.003925 (at least 0.0042)

The trial of round 6, in a folder of its own (``--only slack``), read::

    slack  min  hold   0.004387  u_reset.axi_reset$_DFFE_PP_/D  axi_aresetn   (shift, FF)
    slack  min  hold   0.004968  u_reset.axi_hold$_SDFF_PP1_/D  axi_aresetn   (shift, FF)
    slack  max  setup  0.020105  u_reset.axi_hold$_SDFF_PP1_/D  axi_aresetn   (func, SS)
    slack  max  setup  0.023006  u_reset.axi_output_open[1]$_SDFF_PP0_/D      (func, SS)

The layout in the project's folder repeated it with the same final DEF
(MD5 90680b7fa4207ada8754fd3889caa33b).

Own checks and a fault in them
------------------------------

The first call of the own checks on the ECO's folder named its final DEF as
a prerequisite, and ``make`` ran the whole flow there from the patched RTL:
the layout that the checks then read was a fresh flow run, not the ECO, and
the scan shift check failed on chains 3 and 6. The checks now take the DEF
as it stands (``make -o``), and on the ECO's layout they pass: utilization,
SLVT 13.2%, straps 21.0% and 23.8%, clocks (``clk`` 254.3 ps and 28.4 ps
at SS, ``clk_axi`` 236.4 and 1.8), the chain check (8 chains cover all
10,934 scan flops, 35 spare flops exempt), the scan shift of all 8 chains
and the reset X check. ``make eco-test-checks`` saw the start check fail on
a DEF with one component moved and the chain check fail with the flush's
waiting flip-flop left out of its chain (``FAIL: 1 of 10934 scan flops are
in no chain``). The views of the ECO's layout pass ``make views`` and
``make test-views`` (largest model difference 0.67 ps of 5.39 at SS).
