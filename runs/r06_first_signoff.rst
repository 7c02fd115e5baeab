r06: first route of the current RTL and the first whole sign-off
================================================================

The RTL of commit 15a5341 was taken through the whole flow, from synthesis to GDS and views, with
port buffers added at placement, ``scan_en`` and ``test_mode`` free for repair, a run-time cell LEF
whose diode has no gate area (so that the router counts antenna ratios as sign-off does) and
64-sink leaves in the clock tree. One whole sign-off then ran on that layout in 34 minutes.

=============================  ==================  =========================================
Figure                         Result              Limit
=============================  ==================  =========================================
setup slack, worst             +0.589 ns, func ss  0
hold slack, worst              +0.097 ns (ff)      0
clk_l2 latency, sign-off mean  3.873 ns            own check: 4.131 ns max against 3.5 ns
clk_l2 skew                    0.258 ns            0.6 ns (own check: 0.300 ns)
clock pin slew at typical      153.3 ps            150 ps
utilization                    44.32%              45% at RTL freeze
router violations              0                   0
antenna                        pass                0 nets
LVS                            pass                every pin on its net
DRC                            6 npc.2 markers     0
power, workload run            125.1 mW            (estimate: SRAMs from Liberty and 6 mW each)
static IR drop, VDD and VSS    0.452% and 0.458%   3% per rail
=============================  ==================  =========================================

The sign-off verdict was SIGNOFF FAIL with 19 checks passing. Of the failures, structure,
crossings, power and IR failed for want of entries in the sign-off configuration (the fixed AXI
fields and the ignored address bits, the ring crossing and the resets, the name of the workload
run), and all four passed on this layout once those entries were written; coverage failed on a
timing assumption of the bench that has since been corrected. The record check failed because
``runs/signoff.csv`` does not exist yet. What remains::

    FAIL  electrical   slew: 15 pins over; worst antload1406/A 0.9046 ns (at most 0.75)
                       capacitance: u_cache.u_tags.g_macro[1].u_tag.u_macro/dout0[20] 35.47 fF (at most 27.56)
    FAIL  clocks       slew/func/tt_025C_1v80: 153.3 ps (at most 150); 32 of 8204 pins over
    FAIL  drc          rule/npc.2: 6 markers
    OPEN  mutants      23 of 30 caught at the time (now 25)

The slew misses sit on inverters that the antenna repair added as gate load at an 80% ratio
margin (1,096 of them); a margin of 30% needed 84 diodes in place of 1,267, cleared the load
miss and kept the router's antenna count at zero. The clock-pin slew came with the 64-sink leaves,
so the flow went back to 32. The npc.2 markers are an and2_0 cell with an o21ai cell abutting its
west side, the same kit fault as the tie cell's, which now gets the same padding. The insertion
delay is the largest open item: 6,758 sinks spread over about 3.2 by 1.3 mm need 15 to 19
stages. DRC took 30 of the 34 minutes.
