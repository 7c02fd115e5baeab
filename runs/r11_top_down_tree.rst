r11: clk_l2 tree drawn top down, clock tree stage only
=====================================================

The clk_l2 insertion delay stayed at 3.991 ns on run r10, against 3.5 ns, with the tree builder
putting 12 stages between the pin and the registers. This run tried a tree drawn without the
builder, to see whether fewer stages can be had on this die. The clock tree step was replaced in
a scratch copy of the flow and run on run r10's placement, four times, with nothing else changed.
The replacement is not kept in the flow, because no variant came below the builder.

The drawn tree took the leaf inputs of clk_l2 (the 1,024 local clock gates, 240 leaves of at most
16 free registers, each behind a delay cell that matches a gate, and the 12 macro clock pins) and
halved them at their median along the longer side of their box, level by level, with a
clkinv_16 at the centre of each half and a cell at the pin that makes the count of inversions
even. Every path therefore passes the same number of stages. A fifth variant kept the builder but
split the gates into local gates of at most 8 registers within 100 um, which drive their
registers without a leaf buffer.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Tree, on run r10's placement
     - Earliest (ns)
     - Latest (ns)
     - Mean (ns)
     - Skew (ns)
     - Setup slack (ns)
   * - builder, leaves of 24 (run r10)
     - 3.616
     - 3.899
     - 3.792
     - 0.283
     - +1.000
   * - drawn, 8 halvings, groups of 5
     - 3.201
     - 4.331
     - 3.660
     - 1.130
     - +0.170
   * - drawn, 6 halvings, then quarters
     - 3.333
     - 4.363
     - 3.819
     - 1.030
     - +0.102
   * - drawn, 6 halvings, groups of 20
     - 3.062
     - 4.086
     - 3.528
     - 1.024
     - +0.855
   * - drawn, 7 halvings, groups of 10
     - 3.320
     - 4.259
     - 3.762
     - 0.938
     - +0.845
   * - builder, gates of 8 within 100 um, no leaf
     - 3.837
     - 4.155
     - 4.023
     - 0.318
     - +0.955

Arrivals are from ``make clock-check`` on the clock tree stage's DEF, with wires estimated from the
placement. On run r10 that estimate gave a mean of 3.792 ns against 3.791 ns on the extracted,
routed layout, and a latest arrival of 3.899 ns against 3.991 ns. Slack is the stage's own report
after its timing repair.

The latest path of the first drawn tree shows the cause. Each stage of the slow corner costs 0.22
to 0.47 ns, because a clkinv_16 there drives about 0.7 ns per pF and every net carries its own
wire at 0.19 fF per um plus 0.038 pF for each inverter that it drives. Halving by count gives equal
pin counts but not equal wire, so branches near the pin and in dense logic run early and those
across the macro rows run late::

    0.141  0.141 ^ clk_l2 (in)
    0.350  0.491 v clk_l2_root/Y (sky130_fd_sc_hd__clkinv_16)            0.348 pF
    0.474  0.965 ^ clk_l2_tree/Y (sky130_fd_sc_hd__clkinv_16)            0.383 pF
    0.444  1.409 v clk_l2_tree_1/Y (sky130_fd_sc_hd__clkinv_16)          0.341 pF
    ...
    0.280  3.400 ^ clk_l2_tree_1_1_1_0_0_0_0_1/Y (sky130_fd_sc_hd__clkinv_8)  0.151 pF
    0.293  3.694 ^ clk_l2_delay191/X (sky130_fd_sc_hd__clkbuf_1)
    0.299  3.993 ^ clk_l2_leaf191/X (sky130_fd_sc_hd__clkbuf_16)

Fewer and larger groups at the bottom lowered the mean to 3.528 ns but left the latest branch at
4.086 ns. Balancing that tree can only delay its early branches, so it would end at or above its
latest arrival. Smaller local gates without leaf buffers doubled the gates to 2,075, and the
builder then added depth above them. The builder's tree of run r10 stays in the flow, and the
insertion delay stays open with its figure of 3.991 ns (3.705 ns at best, run r08).

Not run: routing, extraction and sign-off of these trees, since none came within the target at the
clock tree stage.
