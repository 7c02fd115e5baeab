r10: leaves of 24 registers, whole sign-off
===========================================

Run r09 failed sign-off's clocks check on one leaf of the tree builder: 30 write-back line
registers reached 151.48 ps of clock-pin slew at the typical corner, against 150 ps. The tree was
built again on the same placement with leaves of at most 24 registers in place of 32, and nothing
else changed. The clocks, electrical and slack checks passed on that layout first, and the whole
sign-off then ran on it with ``--record``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r09
     - r10
     - Limit
   * - setup slack, worst
     - +0.839 ns
     - +0.762 ns
     - 0
   * - hold slack, worst
     - +0.094 ns
     - +0.098 ns
     - 0
   * - clock-pin slew at typical
     - 151.48 ps on 30 pins
     - pass
     - 150 ps
   * - clk_l2 insertion delay (own check)
     - 4.530 ns
     - 3.991 ns
     - 3.5 ns
   * - clk_l2 skew (own check)
     - 0.348 ns
     - 0.374 ns
     - 0.6 ns
   * - trunk nets off the double-width rule
     - 0
     - 0 of 1,170
     - 0
   * - global route overflow at the route stage
     - 19 tracks on 18 edges
     - 12 tracks on 11 edges
     - over the adjusted capacity only
   * - DRC and LVS
     - pass, pass
     - pass (0 markers), pass
     - clean
   * - static IR drop, VDD and VSS
     - 0.457% and 0.463%
     - 0.459% and 0.464%
     - 3% per rail
   * - power, workload run
     - 130.4 mW
     - 131.1 mW
     - estimate
   * - bank throughput on the routed netlist
     - 8.000
     - 8.000
     - at least 7.9

The sign-off report, shortened::

    PASS  drc          3 of 3 items passed, 1473 s
    PASS  lvs          11 of 11 items passed, 924 s
    PASS  slack        45 of 45 items passed
            setup/func/ss_100C_1v60 0.7617 ns, dma_wvalid to u_dma_slave.queue_data[1][11]
    PASS  clocks       16 of 16 items passed, 471 s
            slew/func/tt_025C_1v80: 125.91 ps (at most 150); 0 of 8204 pins over
            port_skew/func/ss_100C_1v60/clk_l2: 0.16243 ns (at most 0.5), mean 3.736
    PASS  ir           2 of 2 items passed, 502 s
            drop/VDD 0.45861 %, drop/VSS 0.46428 % (at most 3), at bank 6
    PASS  power        4 of 4 items passed, 360 s
            total: 131.1 mW on the run test=workload,seed=2, mode func, corner tt_025C_1v80
    PASS  gatesim      24 of 24 items passed, 260 s
    OPEN  mutants      1 of 2 items passed, 410 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
            control: 85 %, 17 of 20 caught
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN l2c (not signed off): 28 passed; open: mutants;
        not applicable: frozen, rebuilt, levels, faults, record

Run beside the sign-off on the same layout: ``make clock-check`` (skew 0.374 ns passes, insertion
3.991 ns fails), ``make trunk-check`` (0 nets off), ``make floorplan-check`` (utilization 44.67%),
``make scan-sim`` (all nine chains) and ``make gate-workload`` (8.000 words per cycle). The
insertion delay stays open with the causes given in the record of run r09.

The drop map below comes from the sign-off's per-pin voltages of this run (``make ir-map``, 50 um
tiles, the supply rail on the left and the ground rail on the right, red at 8.36 mV). The drop is
highest in the north gap and at bank 6, whose straps north of the keep-out's lower edge are fed
from the west only, and lowest at the west and east edges, as the feed points of the plan expect.
``make ir-map-fails`` shows the map failing a rail that drops 5.6%.

.. image:: ir_map_r10.png
