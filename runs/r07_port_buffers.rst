r07: port buffers, cell padding and a lower antenna margin
==========================================================

The misses of r06 were mended in the flow, with the RTL unchanged (commit 15a5341, 37,656 cells):
a buffer on every switching port at placement (1,109 added, 1,064 moved beside their pins), the
test inputs free for the placement repair, the and2_0 cell padded like the tie cell in every
legalisation (each of the six npc.2 markers was an and2_0 with an o21ai abutting its west side),
and an antenna repair margin of 30% in place of 80% in the ECO, which needed 88 diodes in place of
1,267 and left the router's antenna count at zero. The sign-off command then ran drc, clocks,
electrical, antenna, slack, power, ir, routing and placement on this layout.

==============================  ======================  ======================
Figure                          r06                     r07
==============================  ======================  ======================
setup slack, worst              +0.589 ns               +0.907 ns
hold slack, worst               +0.097 ns               +0.101 ns
DRC markers (kit deck)          6                       0
slew pins over 0.75 ns          15                      0
loads over their limit          1                       0
clock pin slew at typical       153.3 ps                152.45 ps
insertion delay (own check)     4.131 ns                4.707 ns
skew (own check)                0.300 ns                0.288 ns
trunk nets off the rule         1                       3
power                           125.1 mW                126.2 mW
static IR drop                  0.46%                   pass
utilization                     44.32%                  44.66%
==============================  ======================  ======================

The checks named above pass except clocks. The 32 clock pins over the typical slew limit are the
held-data registers of bank 1, one buffer behind their clock gate, and came back with 32-sink
leaves, so the leaf size was not their cause. The insertion delay is worse on a placement that
changed little, and the tree builder's result was not stable between these two runs. A tree
alone was tried with the gates moved to their registers' centroid (0.11 ns earlier, 1,126 pins
over the slew aim), cloned gates (0.15 ns earlier, 2,199 pins over), a slew aim of 0.30 (350 ps
at the registers) and 400 um between buffers (0.5 ns later), and none was usable. The farthest
register is 3,496 um from the clk_l2 pin at the middle of the south edge, half of the 8,204
flops lie west of x = 1,000 um, and about 1.27 ns of tree sits below each clock gate, whose
registers spread up to 850 um. The limit of 3.5 ns needs a change of plan: a clock root nearer
the registers' centroid, or smaller clock-gate groups placed with their registers.

Not run on this layout: LVS, the whole sign-off with the record, and the gate-level simulation.
The pictures are ``final_r07.png`` (the routed design) and ``clock_r07.png`` (clock nets only).
