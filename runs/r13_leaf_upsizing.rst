r13: builder leaves upsized by slew, whole sign-off
===================================================

Run r12 failed sign-off's clocks check on 31 register clock pins at 151.78 ps of slew at the
typical corner, against 150 ps. All of them hang on one leaf of the tree builder, a clkinv_8 on 24
registers at 0.263 ns on the slow corner's extracted wires. The builder sizes a leaf for its own
slew aim at the slow corner, and the typical corner's slew is about 0.58 of the slow one here, so
that aim leaves no margin. The clock tree stage now reads the slow corner's estimated slew at the
register clock pins of every builder leaf once the tree is built, and gives each leaf over 0.22 ns
a clkinv_16. That took 9 leaves on this placement. Upsizing all 158 clkinv_8 leaves was tried
first and added 0.14 ns of insertion delay, because each clkinv_16 doubles the load on the net
above it.

The whole sign-off then ran with ``--record`` on the same netlist and placement as run r12 and
gave SIGNOFF PASS::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
            slew/func/tt_025C_1v80: 149.32 ps (at most 150), u_cache.u_port1.rsp_error$_DFFE_PP0P_/CLK
            port_skew/func/ss_100C_1v60/clk_l2: 0.13891 ns (at most 0.5), mean 3.869
    PASS  ir           2 of 2 items passed
            drop/VDD 0.46522 %, drop/VSS 0.47144 % (at most 3), at bank 6
    PASS  power        4 of 4 items passed
            total: 130.5 mW on the run test=workload,seed=2, mode func, corner tt_025C_1v80
    PASS  mutants      2 of 2 items passed
            all: 93.333 % (at least 85), 28 of 30 caught
            control: 90 % (at least 70), 18 of 20 caught
    PASS  lvs          11 of 11 items passed, 1485 s
    PASS  drc          3 of 3 items passed, 2318 s
    SIGNOFF PASS l2c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The two pseudo-LRU and fresh-fill cases of the collide run were in the bench for this run. The
tag write queue case was added to the collide run after the run's bench had passed, so the bench,
coverage, mutation and gate-level checks ran again on the final bench with ``--record``
(``signoff run --only lock,design,bench,mutants,coverage,gatesim``), which renewed their figures in
runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r12
     - r13
     - Limit
   * - setup slack, worst
     - +0.885 ns
     - +0.654 ns
     - 0
   * - hold slack, worst
     - +0.103 ns
     - +0.104 ns
     - 0
   * - clock-pin slew at typical
     - 151.78 ps on 31 pins
     - 149.32 ps
     - 150 ps
   * - clk_l2 insertion delay and skew (own check)
     - 4.091 and 0.237 ns
     - 4.078 and 0.261 ns
     - 3.5 and 0.6 ns
   * - trunk nets off the rule
     - 0 of 1,163
     - 0 of 1,163
     - 0
   * - mutants caught, all and control draws
     - 25 of 30, 17 of 20
     - 28 of 30, 18 of 20
     - 26 of 30, 14 of 20
   * - static IR drop, VDD and VSS
     - 0.465% and 0.471%
     - 0.465% and 0.471%
     - 3% per rail
   * - power, workload run
     - 130.5 mW
     - 130.5 mW
     - estimate

The own checks on this layout: floorplan and scan rules pass (utilization 44.68%), trunks pass
(0 nets off), the scan shift passes through all nine chains, the workload on the routed netlist
gives 8.000 words per cycle, the four-state reset check and the drop map pass, and the tag queue
bound is proved. The clk_l2 insertion delay fails at 4.078 ns against 3.5 ns, with skew 0.261 ns,
and stays open in the pending list.

Global route left 10 edges one track over at the route stage, which was not checked against the
real capacity. Detailed routing left no marker, and the kit's DRC deck passed.

The clock-pin slew passes with 0.68 ps to spare, on a clkinv_8 leaf of the builder
(clkbuf_leaf_197_clk_l2) that stayed under 0.22 ns on the clock tree stage's estimate, which reads
lower than the extracted wires. Because the flow repeats exactly at a pinned thread count,
``make signoff`` gives the same figure, but any change of netlist or placement can move it over the
limit. A lower threshold would need another whole run and was not tried.

.. image:: clock_r13.png

The picture shows the routed clk_l2 and clk_ring trees, drawn by flow/image.tcl from the final DEF
with ``IMAGE_CLOCK=1`` and ``IMAGE_RESOLUTION=4``. The drop map of this run (``make ir-map``) is
``ir_map_r13.png``.
