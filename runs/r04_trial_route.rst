r04: trial route to GDS
=======================

The back end was first run end to end on a placement of the RTL as it stood while the miss path
was being finished (33,404 synthesized cells, about 56,000 with repair buffers and without fill,
four buffer entries). It shows what the routed design does with the floorplan, the tree and the
routing rules, and which checks of the sign-off command fail, before the RTL was complete. Its
figures are from that netlist, not from the one of r03.

=========================================  ======================  ======
Figure                                     Result                  Target
=========================================  ======================  ======
setup slack, sign-off, every mode, corner  +0.816 ns               >= 0
hold slack, sign-off                       +0.090 ns               >= 0
clk_l2 skew, flops and macro pins          0.391 ns                0.6 ns
clk_l2 insertion delay                     4.141 ns (mean 3.967)   3.5 ns
trunk nets off the rule                    0 of 460 (5,522 seg.)   0
sign-off routing check                     0 violations            0
router markers                             151                     0
antenna nets (sign-off)                    22                      0
ports without a buffer                     137                     0
SRAM inputs over the transition limit      4 (worst 0.80 ns)       0.75 ns
=========================================  ======================  ======

The insertion delay first measured 6.3 ns. Three changes took it to 4.14 ns: the wire estimates
were fitted to extraction (the LEF's values gave half the capacitance), extra met3 tracks along
each row stopped horizontal trunks from stepping up to met4 round the straps' via stacks (1,728
jumps to 176), and an inverter tree replaced clock buffers (about 0.4 ns). What remains comes
from 6,758 sinks spread over about 3.2 by 1.3 mm, a tree 15 to 19 stages deep and about 1.3 ns
below each clock gate.

The 151 router markers were met3 spacing between west-edge core pins and the via stack of the
first met4 strap, 0.025 um apart. The grid now keeps met4 straps 5 um off the west and east core
edges; a second trial route through the same scripts ended with no marker. The antenna misses
come from the kit's cell LEF, which gives the diode cell a gate area that the sign-off command's
LEF does not, so the router saw ratios up to 4.4 times lower than sign-off on nets with a diode.
DRC, LVS, power and static IR drop were not run.
