r14: clk_l2 tree tuned after the builder, whole sign-off
========================================================

Run r13 passed sign-off, but the clk_l2 insertion delay stayed at 4.078 ns against 3.5 ns. Its
latest path showed where the time went::

    0.183  0.183 ^ clk_l2 (in)
    0.481  0.665 ^ clkbuf_0_clk_l2/X (sky130_fd_sc_hd__clkbuf_16)       0.211 pF
    0.433  1.098 ^ clkbuf_1_0_0_clk_l2/X (sky130_fd_sc_hd__clkbuf_16)   0.097 pF
    ...
    0.438  2.242 ^ clkbuf_5_1_0_clk_l2/Y (sky130_fd_sc_hd__clkinv_16)   0.444 pF
    0.377  2.619 v clkbuf_6_2__f_clk_l2/Y (sky130_fd_sc_hd__clkinv_8)   0.127 pF, input edge 0.436 ns
    0.392  3.011 ^ clkbuf_leaf_8_clk_l2/Y (sky130_fd_sc_hd__clkinv_16)  0.399 pF
    0.484  3.496 v clkbuf_8_5__f_clk_l2/Y (sky130_fd_sc_hd__clkinv_16)  0.367 pF

These are the early delays of the slow corner. The two clock buffers at the root cost 0.9 ns, about
twice what a clkinv_16 takes on the same nets, and the builder's root cell stood about 230 um from the
pin, so the port's driving cell carried that wire. Further down, single inverters drove up to
0.44 pF, and their slow edges slowed the next stage as well.

Three changes were added to the clock tree stage, after the builder and the leaf upsizing of run
r13. The root chain of clkbuf_16 cells is swapped for clkinv_16 cells in pairs, so every register
stays on the rising edge, and the first of them is placed beside the pin. The tree is then walked
from the leaves up. Every inverter whose output edge exceeds 0.20 ns at the slow corner, and that
sits above a register clocked within 0.20 ns of the latest arrival, is upsized from clkinv_8 to
clkinv_16, or, if it is a clkinv_16 already, gets a copy on the same input that drives the half of
its loads on the far side of their box. The variants below ran on run r13's placement, with the
clock check on the clock tree stage's estimated wires, and the last two were routed.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tree on run r13's placement
     - Latest (ns)
     - Skew (ns)
     - Routed latest and skew (ns)
   * - builder, leaves upsized (run r13)
     - 4.080
     - 0.300
     - 4.078 and 0.261
   * - root buffers swapped for inverters
     - 3.821
     - 0.290
     - not routed
   * - and every stage over 0.30 ns split
     - 3.592
     - 0.765
     - not routed
   * - and every stage over 0.25 ns split
     - 3.490
     - 0.681
     - not routed
   * - and every stage over 0.20 ns split
     - 3.429
     - 0.529
     - not routed
   * - and every stage over 0.15 ns split
     - 3.584
     - 0.545
     - not routed
   * - root inverter beside the pin, stages over 0.20 ns split
     - 3.201
     - 0.529
     - 3.227 and 0.575
   * - as above, only within 0.20 ns of the latest (kept)
     - 3.206
     - 0.410
     - 3.299 and 0.493

Splitting every slow stage also sped up the early branches, which are the data macros and the
registers that no clock gate covers, so skew rose while the latest arrival fell. A limit of
0.15 ns split so many stages that their copies loaded the nets above them. The window of 0.20 ns
keeps the early branches as the builder made them, and gave 0.107 ns of skew margin once routed
against 0.025 ns without it. The routed latest arrival came out 0.09 ns later than the estimate,
on a branch south of the tag macros that the estimate placed outside the window, where a clkinv_16
still drives 0.46 pF.

The whole sign-off then ran with ``--record`` from the clock tree stage onwards on the same
netlist and placement as run r13, and gave SIGNOFF PASS::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
            slew/func/tt_025C_1v80: 143.27 ps (at most 150), u_ring_node.ring_out_flit[1]$_DFF_PP0_/CLK
            port_skew/func/ss_100C_1v60/clk_l2: 0.28505 ns (at most 0.5), mean 2.984
    PASS  ir           2 of 2 items passed
            drop/VDD 0.46883 %, drop/VSS 0.47478 % (at most 3), at bank 6
    PASS  power        4 of 4 items passed
    PASS  lvs          11 of 11 items passed, 1256 s
    PASS  drc          3 of 3 items passed, 1942 s
    SIGNOFF PASS l2c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r13
     - r14
     - Limit
   * - setup slack, worst
     - +0.654 ns
     - +0.985 ns
     - 0
   * - hold slack, worst
     - +0.104 ns
     - +0.088 ns
     - 0
   * - clock-pin slew at typical
     - 149.32 ps
     - 143.27 ps
     - 150 ps
   * - port register skew at the slow corner
     - 0.139 ns
     - 0.285 ns
     - 0.5 ns
   * - clk_l2 insertion delay and skew (own check)
     - 4.078 and 0.261 ns
     - 3.299 and 0.493 ns
     - 3.5 and 0.6 ns
   * - mean clk_l2 arrival at the port registers, slow corner
     - 3.869 ns
     - 2.984 ns
     - none
   * - trunk nets off the rule
     - 0 of 1,163
     - 0 of 1,247
     - 0
   * - static IR drop, VDD and VSS
     - 0.465% and 0.471%
     - 0.469% and 0.475%
     - 3% per rail
   * - power, workload run
     - 130.5 mW
     - 132.4 mW
     - estimate

Every own check passes on this layout: the floorplan and scan rules (utilization 44.68%), the
trunk rule (0 of 1,247 nets off), skew and insertion delay, the scan shift through all nine
chains, the workload on the routed netlist (8.000 words per cycle), the four-state reset check,
the drop map and the tag queue proof. With SIGNOFF PASS and these checks passing, run r14 is the
first run that meets every target. The RTL and bench are those of run r13, and the bench, coverage
and mutant figures did not change.

Global route left 8 edges one track over at the route stage, which was not checked against the
real capacity. Detailed routing left no marker, and the kit's DRC deck passed.

The skew passes with 0.107 ns to spare and the insertion delay with 0.201 ns. The tuning reads
the clock tree stage's estimate, so a change of netlist or placement can move either figure, and
the clock check must be read again after any such change.

.. image:: clock_r14.png

The picture shows the routed clk_l2 and clk_ring trees, drawn by flow/image.tcl from the final DEF
with ``IMAGE_CLOCK=1`` and ``IMAGE_RESOLUTION=4``. The layout picture ``final_r14.png`` is
``make build/flow/l2c_final.png`` of this run, scaled to 900 pixels wide. The drop map of this run
(``make ir-map``) is ``ir_map_r14.png``.
