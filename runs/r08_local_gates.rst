r08: local clock gates
======================

Run r07 met every layout check but the clock insertion delay (4.707 ns against 3.5 ns) and the
clock-pin slew at typical (152.45 ps against 150 ps). Its tree was balanced (0.288 ns of skew) but
late everywhere, because synthesis gives one clock gate to each enable and some gates covered up
to 350 registers spread over 2.7 mm. The tree builder grew a tree of three levels below each gate
(about 1.2 ns at the slow corner) and delayed every other branch to match::

    clkbuf_leaf_11_clk_l2/Y                   2.757 ns   leaf ahead of the gate
    u_cache.u_wb.g_entry[0].u_gate.u_cell     3.087      gate, 355 registers below it
    clkbuf_0__00667_/X                        3.652      three levels of the gate's own tree
    u_cache.u_wb.g_entry[0].line_data[102]    4.260

The runs below all started from the r07 placement and took the tree, routing, ECO, finish and
views in about 2.5 minutes each. Insertion and skew are the project's clock check on the
extracted slow corner.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Tree
     - Insertion
     - Skew
     - Trunk nets off the rule
   * - r07 flow, reproduced
     - 4.707 ns
     - 0.288 ns
     - 7 at route
   * - gates split into groups of 24, tree builder below them
     - 3.981 ns
     - 0.476 ns
     - not read
   * - gates of at most 12 registers driving them directly (1.08 ns slew on registers of sparse groups, so not usable)
     - 3.445 ns
     - 0.356 ns
     - 1 at route
   * - gates of at most 8 within 200 um driving them directly (0.31 ns slew at ss on gated registers; not run at typical)
     - 3.779 ns
     - 0.339 ns
     - 0 at route
   * - own H-tree of clock buffers to eight taps, tree builder below the taps
     - 4.558 ns
     - 0.836 ns
     - 0 at route
   * - gates of at most 16 within 200 um, one leaf buffer each (the flow now)
     - 3.705 ns
     - 0.323 ns
     - 3 at route, 0 after the ECO
   * - the same with an inverter at the root, or no root cell
     - 3.865 and 3.846 ns
     - 0.314 and 0.311 ns
     - 2 and 6 at route

The flow now copies each gate into local gates of at most 16 registers within 200 um, each with a
leaf buffer beside it, and builds the tree from the pin down to the local gates (1,043 of them),
the macro clock pins and the ungated registers. Sign-off's clocks, electrical and slack checks
passed on that layout::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*: nothing fails under the pending row l2c:clocks:slew/*: remove the row
    figures: period_ns=12.8 setup_slack_ns=0.94391 hold_slack_ns=0.097251

The insertion delay is still 0.2 ns over its limit. The latest path now has two clock buffers at
the root, six inverters down to the local gate, the gate and its leaf buffer. The own H-tree was
slower, because a clock buffer costs 0.30 to 0.57 ns a stage at the slow corner where an inverter
costs 0.15 to 0.35 ns, and the builder still grew five levels below each tap. Insertion moved by
up to 0.16 ns between trees that differ only at the root, which is about the run-to-run spread.

Not run on this layout: the other sign-off checks. Run r09 is the whole sign-off of the frozen
RTL with this flow.
