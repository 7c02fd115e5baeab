r12: second RTL freeze with the fill's tag hold, whole sign-off
================================================================

A bounded check of a copy of the tag store showed that its tag write queue of eight entries can
take a ninth write. The lanes take a tag-writing decision only while five or fewer writes are
queued or staged, but the fill path pushed its tag write unconditionally. With both lanes writing in three cycles
running, the fill in every other cycle and no write taken for four cycles, the queue overwrote its
oldest entry.
The RTL now holds a fill's bank write, and its tag write with it, while more than seven writes are
queued or staged (commit 90af449, the second RTL freeze). ``make tag-queue-proof`` proves the
bound of eight by induction and shows the overflow four cycles after the tag clear once the fill's
hold is taken out. A collide case added after this run reaches the overflow from the ports: on the
RTL before the fix it loses 4 of 32 written lines after a write back, and on the current RTL none.

The new netlist gave a new placement, and after the ECO's reroute one trunk net
(clknet_6_0__f_clk_l2) kept a 0.4 um met3 jog at the default width beside a strap. Rerouting it
with seeds 3, 5, 7 and 9 left the same jog, and rerouting its neighbours or every trunk net left 1
and 6 nets off the rule. The ECO now checks the trunks after its antenna repair and routes each
net still off the rule again with a small blockage at each tapered point, which cleared it in one
round. The outline of the first freeze is now held in the flow settings.

The whole sign-off then ran with ``--record`` and failed on the clocks check::

    FAIL  clocks       14 of 16 items passed, 490 s
            fail slew/func/tt_025C_1v80: 151.78 ps (at most 150), u_cache.u_wb.strb[31]$_DFFE_PP_/CLK; 31 of 8204 pins over
    OPEN  mutants      1 of 2 items passed, 482 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  drc          3 of 3 items passed, 1688 s
    SIGNOFF FAIL l2c (not signed off): 27 passed; failed: clocks; open: mutants

The failing pins hang on one leaf of the tree builder, a clkinv_8 on 24 registers whose slow
corner slew on extracted wires is 0.263 ns. Run r10 passed the same check with the same leaf
size on its own placement, at 125.91 ps. Run r13 follows with the fix.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r10
     - r12
     - Limit
   * - synthesized cells
     - 38,060
     - 37,167
     - about 37,000
   * - utilization at placement
     - 44.67%
     - 44.68%
     - 45% +- 1
   * - setup slack, worst
     - +0.762 ns
     - +0.885 ns
     - 0
   * - hold slack, worst
     - +0.098 ns
     - +0.103 ns
     - 0
   * - clock-pin slew at typical
     - 125.91 ps
     - 151.78 ps on 31 pins
     - 150 ps
   * - clk_l2 insertion delay and skew (own check)
     - 3.991 and 0.374 ns
     - 4.091 and 0.237 ns
     - 3.5 and 0.6 ns
   * - trunk nets off the rule
     - 0
     - 0 of 1,163 (1 before the new ECO round)
     - 0
   * - static IR drop, VDD and VSS
     - 0.459% and 0.464%
     - 0.465% and 0.471%
     - 3% per rail
   * - power, workload run
     - 131.1 mW
     - 130.5 mW
     - estimate

DRC, LVS, antenna, routing, IR drop, power, gate-level simulation, equivalence and the crossings
passed. The own checks passed except the insertion delay: floorplan and scan rules, trunks, scan
shift through all nine chains, the workload on the routed netlist (8.000 words per cycle), the
four-state reset check and the drop map.
