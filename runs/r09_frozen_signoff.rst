r09: whole sign-off of the frozen RTL
=====================================

The RTL was frozen at commit 6315062, after the fix of the request age in HB (the MC-7 case), and
taken with the committed flow from synthesis to GDS and views in about five minutes with four
threads: 38,060 synthesized cells, 44.67% utilization, 1,028 local clock gates. One whole sign-off
then ran on that layout with ``--record``, which wrote ``runs/signoff.csv``. The testbench of
that run is the one of commit c57ce60 without the last maint and memerr cases, which were added
while it ran (see below).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Result
     - Limit
   * - setup slack, worst
     - +0.839 ns
     - 0
   * - hold slack, worst
     - +0.094 ns
     - 0
   * - clk_l2 insertion delay (own check)
     - 4.530 ns
     - 3.5 ns
   * - clk_l2 skew (own check)
     - 0.348 ns
     - 0.6 ns
   * - clock pin slew at typical
     - 151.48 ps on 30 of 8,204 pins
     - 150 ps
   * - trunk nets off the double-width rule
     - 0 of 1,180
     - 0
   * - utilization
     - 44.67%
     - 45% at RTL freeze
   * - global route overflow at the route stage
     - 19 tracks on 18 edges, over the adjusted capacity only
     - 0
   * - router markers, antenna
     - 0, 0
     - 0
   * - LVS
     - pass
     - every pin on its net
   * - DRC (kit deck)
     - 0 markers
     - 0
   * - power, workload run
     - 130.4 mW
     - estimate: SRAMs from Liberty and 6 mW each
   * - static IR drop
     - 0.457% on VDD and 0.463% on VSS
     - 3% per rail
   * - bank throughput on the routed netlist
     - 8.000 words per cycle
     - at least 7.9
   * - scan chains shifted
     - 9 of 9, 8,204 flops
     - every chain

The sign-off report, shortened::

    PASS  drc          3 of 3 items passed, 1564 s
    PASS  lvs          11 of 11 items passed, 1000 s
    PASS  slack        45 of 45 items passed, 218 s
    PASS  ir           2 of 2 items passed, 555 s
            drop/VDD 0.45717 %, drop/VSS 0.46306 % (at most 3), at bank 6
    PASS  power        4 of 4 items passed, 378 s
            total: 130.4 mW on the run test=workload,seed=2, mode func, corner tt_025C_1v80
    FAIL  clocks       14 of 16 items passed, 461 s
            fail slew/func/tt_025C_1v80: 151.48 ps (at most 150), u_cache.u_wb.line[29]$_DFFE_PP_/CLK; 30 of 8204 pins over
            port_skew/func/ss_100C_1v60/clk_l2: 0.11137 ns (at most 0.5), mean 4.349
    OPEN  mutants      1 of 2 items passed, 498 s
            fail all: 80 % (at least 85), 24 of 30 caught
    SIGNOFF FAIL l2c (not signed off): 27 passed; failed: clocks; open: mutants;
        not applicable: frozen, rebuilt, levels, faults, record

The clock-pin slew had been taken off the pending list after run r08 and was put back while the
run went on. The bench, coverage, gate-level, mutants and clocks checks then ran again with the
testbench of commit c57ce60 and the pending list as committed, and renewed their figures in
``runs/signoff.csv``::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    OPEN  clocks       (the same slew, now on the pending list)
    SIGNOFF PARTIAL l2c (not signed off): 3 passed; open: mutants, clocks

The clock-pin slew at typical is 1% over on 30 pins of one leaf of the tree builder, the write-back
line registers, which no clock gate covers. The insertion delay is 4.530 ns, where the same flow
gave 3.705 ns on run r07's placement (run r08): the tree builder put 12 to 18 stages between the
pin and the registers and its result moved by 0.8 ns between the two placements. On r07's
placement, leaf buffers of the flow's own on the ungated registers under the builder gave
4.432 ns, and groups of 32 registers, 48-sink leaves or a looser slew aim gave 3.738 to 4.463 ns.
On this placement an own tree of inverters, clustered from the sinks up below an H-tree of
inverters to eight taps, reached 3.604 ns but with 1.064 ns of skew, against 0.6 ns, and the
tree builder's own repair left that tree unchanged. Balancing that tree is the most promising next
step. The mutant score is 25 of 30 with the final testbench: the age fix let the collide run's
one-way case lose the mutant that drops the fresh-fill mark at once, since the age rule now
protects the line that the case relied on, and the new maint case catches the wrong park on an
unrelated writeback entry.

Run beside the sign-off on the same layout: ``make gate-workload`` (8.000 words per cycle, 5 s in
the simulator), ``make scan-sim`` (every chain shifted, no X), ``make trunk-check`` (0 nets off),
``make floorplan-check`` (pass) and ``make clock-check`` (fails on the insertion delay). Not run on
this layout: a gate-level cross-check in Verilator with the kit's cell models, which stopped at
cycle 328 on a ring frame in an earlier attempt on run r07's netlist and was not investigated; the sign-off's own
gate-level runs pass.
