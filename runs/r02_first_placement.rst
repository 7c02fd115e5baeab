r02: first placement on the designed floorplan
==============================================

The floorplan follows the plan: two rows of four data macros, the tags side by side at the
centre with the port-1 edges facing each other, the keep-out at the northeast corner, core pins
west, DMA south, memory master east and ring north. It was judged at global route on the netlists
of the RTL as it was being finished, before this run, and each change below answered what the
congestion map and the layout picture showed.

===============================================  ==========================================  ==============================
Change                                           Cause seen                                  Global-route edges over
===============================================  ==========================================  ==============================
tag channel 30 um to 60 um                       port-1 read data crosses down from the      3,377 to 3,098
                                                 tags' top edges
placement density 0.55 to 0.15                   all logic packed in the band under the      3,098 to about 40
                                                 tags, so every east-west bus crossed there
rows cleared east of bank 6 and beside the rows  dead-end pockets jammed their own exits     147 to 2
80 um ring without rows around the tags          buses turning round the tags' corners       49 to 3 to 6
met4 straps kept 5 um off the west and east      met3 pads of the strap vias fell inside     151 router markers to 0
core edges                                       the pin column
===============================================  ==========================================  ==============================

The estimates of wire resistance and capacitance were then fitted to extraction with the kit's
maximum rules on a routed trial (met1 1.63 ohm/um and 0.180 fF/um, met2 1.65 and 0.165, met3
0.178 and 0.181, met4 0.180 and 0.157, vias 6.1 ohm), because the LEF's values gave about half the
capacitance and hid 58 ns of total negative slack until extraction. With the fitted values this
run, at six entries (commit aaf8389), gave:

==============  ========  ========  ========
Stage           WNS (ns)  TNS (ns)  Overflow
==============  ========  ========  ========
placement       -1.060    -10.659
global route    -1.392    -24.946   1
==============  ========  ========  ========

The worst path runs from lane 0's ``use_kept`` through the HB decision into the enables of the
writeback buffer's line registers, 22 logic levels and about 2.5 ns of long-wire buffers, and
ends on an enable scan flop (sedfxtp_1) whose setup at this slew is 0.96 ns::

    u_cache.g_lane[0].u_lane.use_kept$_DFF_PP0_/CLK  0.00
    ...
    u_cache.u_wb.line[95]$_DFFE_PP_/D               12.85  arrival
    library setup time                               -0.96
                                                    -1.39  slack (VIOLATED)
