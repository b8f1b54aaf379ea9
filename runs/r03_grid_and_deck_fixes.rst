r03: grid vias, routing set-up and overflow fixed, second whole sign-off
========================================================================

Run r02 left four layout faults. This run rebuilt the layout of commit
e70c9f8 from the RTL of 9d7c3a7 on the set-up without V9, and ran the
whole sign-off again (``signoff run signoff/fmu.toml --record``, 38
minutes on six cores). It passed 26 checks and failed two, ``slack``
(hold) and ``ir``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Setup slack, func at SS
     - +27.7 ps
     - +36.7 ps
   * - Hold slack, worst of func and shift
     - +8.4 ps
     - -24.4 ps (shift, SS), -12.4 ps (func, FF)
   * - Global-route overflow after repair
     - 2 gcell edges
     - 0
   * - Router violations
     - 0
     - 0
   * - Kit deck markers outside the stock rules
     - 105 (M5.W.3, V1.S.3)
     - 0
   * - Router's checker
     - error DRT-0233 (V9)
     - 6 of 6 passed
   * - Power
     - 112 mW
     - 55.0 mW
   * - IR drop, VDD / VSS
     - 24.7% / 23.4%
     - 8.99% / 8.49%
   * - M6 / M7 strap share
     - 11.2% / 24.3%
     - 17.6% / 24.3%
   * - Clock ``clk`` at SS, insertion and skew
     - 250.1 ps, 22.5 ps
     - 246.9 ps, 18.5 ps
   * - SLVT share
     - 18.8%
     - 12.1%
   * - Utilization, routed
     - 56.6%
     - 56.2%

Causes and fixes, each judged before the next stage:

* V1.S.3: every supply V1 row ended 5 nm past its last cut on M2, which
  the deck does not count as an end cap, and a signal V1 on the next
  track stood 28.5 nm away corner to corner. The grid hook lengthens the
  M2 bars to 10 nm past the outer cuts (flow/pdn_via_pads.tcl).
* M5.W.3: a macro halo cut one M7 strap to 0.416 um, leaving V4 pads
  336 nm wide, an even multiple of the minimum width. They are widened
  to 360 nm.
* Overflow: the M6 and M7 straps block their own tracks, so the extra 5%
  reserve on those layers counted them twice. With it removed and M2 and
  M3 at 0.2 and 0.15, global route ends with no edge over.
* IR: sign-off reads macro views without the kit's placeholder internal
  power, so macro power is the specification's 28 mW estimate plus the
  macros' pin switching, and the M6 pitch went from 5.94 to 3.78 um.

The failing lines of the report::

    FAIL  slack        30 of 36 items passed
        fail hold/func/FF: -0.012409 ns (at least 0), axi_aresetn to u_reset.aresetn_sampled$_DFF_P_/D
        fail hold/shift/SS: -0.024371 ns (at least 0), axi_aresetn to u_reset.aresetn_sampled$_DFF_P_/D
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 8.9859 % (at most 2.5), 62.9 mV at u_pipe.g_bank[1].u_ram.u_macro (79.566, 131.28)
        fail drop/VSS: 8.4934 % (at most 2.5), 59.5 mV at u_pipe.g_bank[2].u_ram.u_macro (57.206, 18.72)

Hold: the input delay of ``axi_aresetn`` counts from the clock gate's
output, the reference of ``clk_axi``, which the tree reaches at 98 ps at
FF, while the two core flops that sample the pin are clocked at 156 ps.
The short path from the pin misses by up to 12 ps in func and 24 ps in
shift. The flow repairs hold with both corners loaded in one session,
which mixes the divided clock's latency, and it does not time the shift
mode, so it did not see these two endpoints. The fix still to do is a
scripted ECO on the routed database that adds delay cells on that net.

IR drop: the macros are worst (50 to 63 mV at the scoreboard banks), then
the rows beside them (30 to 45 mV), and the median elsewhere is 9.8 mV on
VDD. Each macro gets one column of supply stacks per net, and M7 is at
24.3% of its tracks. Since even cells away from the macros exceed 17.5 mV,
a better macro connection alone will not meet the limit.

The project's own checks on this layout (``make vt_mix straps clocks
scan-shift reset-xcheck``) passed: SLVT 12.1%, M6 17.6% and M7 24.3% of
their tracks with nothing above M7, insertion and skew at SS 246.9 ps and
18.5 ps on ``clk`` and 239.6 ps and 2.8 ps on ``clk_axi``, eight scan
chains of 1,673 and 1,674 flops shifting every bit in order, and no
unknown control output after reset.
