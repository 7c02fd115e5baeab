r23: the ECO replay_age with its clock mends and testbench, recorded
====================================================================

Run r23 is ``signoff run signoff/l2c_replay_age.toml --record`` on the ECO layout that
``make eco`` builds with the clock mends of run r22 (rule 4), in a working build that held the
release 1.0 database of run r20, with the patched copy holding both the RTL and the testbench
patches. The record writes the configuration's figures to ``runs/signoff.csv`` for the first
time. The own checks of the ECO layout ran beside it, one by one (``make eco-checks`` does the
same in ``make signoff``).

The command's verdict and main lines::

    PASS  equiv        6 of 6 items passed, 274 s
    PASS  bench        16 of 16 items passed, 760 s
    PASS  frozen       4 of 4 items passed, 784 s
    PASS  rtl          6 of 6 items passed, 922 s
    PASS  coverage     3 of 3 items passed, 943 s
    PASS  slack        45 of 45 items passed, 1123 s
    PASS  mutants      2 of 2 items passed, 1944 s
            note: survivor 25 (all): ...l2c_dma_slave.sv:355: u_dma_slave.queue_write[0] inverted ...
            note: survivor 95 (control): ...l2c_fill_buffer.sv:193: 'clear_set[lane] == line[index][7:0]' stuck at 1
    PASS  lvs          11 of 11 items passed, 3406 s
    FAIL  clocks       14 of 16 items passed, 1740 s
            fail slew/func/tt_025C_1v80: 172.59 ps (at most 150), u_cache.g_lane[0].u_lane.kept_tags[54]$_DFF_P_/CLK; 49 of 8208 pins over
            fail slew/shift/tt_025C_1v80: 172.59 ps (at most 150), u_cache.g_lane[0].u_lane.kept_tags[54]$_DFF_P_/CLK; 49 of 8208 pins over
    PASS  drc          3 of 3 items passed, 5241 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL l2c_replay_age (not signed off): 28 passed; failed: clocks

The clock mends fail the clock-pin slew at the typical corner. Rule 4 of run r22 takes the leaf
buffer out behind 38 late local gates, and a gate that then drives up to 8 flops itself gives them
up to 172.59 ps of slew against the 150 ps that sign-off allows at the typical corner, on 49 of
8,208 clock pins, the worst behind lane 0's kept tag gates. The router's own checks at the slow
corner had not shown it, since the limit there is 0.5 ns. The layout of run r21, without the
mends, passed this check with 137.93 ps. The miss stands in ``signoff/pending``. The next rule
keeps each leaf buffer whose gate alone would give its flops more than 150 ps at the typical
corner, which gives up part of the gain in insertion delay.

With the patched testbench the marker's control mutant 106 of run r21 is caught, so the control
mutants are 19 of 20 and all mutants 29 of 30. Survivor 25 is proved equal at the ports (``make dma-queue-equiv``),
and survivor 95 is the lane-0 form of CL-3, caught at some memory latencies only.

The own checks of the ECO layout:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Check
     - Result
   * - Trunk rule (``make trunk-check`` on the ECO DEF)
     - 0 of 1,242 trunk nets off the rule
   * - Skew and insertion delay (``make clock-check``), slow corner
     - 0.390 ns and 3.412 ns, pass against 0.6 and 3.5 ns
   * - The ECO's own insertion delay target of 3.40 ns
     - fails at 3.412 ns, listed in ``signoff/pending`` (run r22)
   * - Scan shift through every chain of the ECO netlist
     - 9 of 9 chains, 8,208 scan flops
   * - No control output unknown after reset, patched RTL
     - pass
   * - Bench workload on the ECO netlist
     - 8.000 words per cycle
   * - Cells added, removed, resized; nets routed again
     - 711, 38, 1,144; 3,592
   * - Setup and hold slack, worst of modes and corners
     - +0.451 ns and +0.092 ns
   * - Static IR drop map
     - 0.474% on VDD and 0.480% on VSS, limit 3%
   * - View checks of the ECO views (GDS, LEF against release 1.0's outline,
       pins and keep-out, netlist, SPEF, Liberty on every port at each corner)
     - pass
   * - Equivalence of the ECO's hand-off netlist with the patched RTL,
       registers paired
     - equivalent
   * - Replay gap case on the release RTL (``make eco-replay-gap-fails``)
     - fails, 4 cycles over its reference on both cores, as it must

While these checks were written, the replay gap run first reported a pass on the release RTL:
the simulator had taken the patched RTL from the copy that is its include folder, because a
relative file name is looked up there first. The rule now names the release RTL by absolute path
and checks the build's list of sources, and its verdict is read past the simulator's own report.
