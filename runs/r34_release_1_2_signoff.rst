r34: make signoff of release 1.2
================================

Run r34 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of commit 82f6b6e,
with an empty home folder and ``build/`` linked to an empty folder. It rebuilt the kit copy,
synthesis, the flow to GDS and the hand-off views, ran the sign-off command, which wrote its 38
figures to ``runs/signoff.csv``, and then every own check. It ended in 2,277 s with make
returning 0. Its routed DEF is byte-equal to the one that the flow built in the working tree
from the same commit (SHA-256 ``7fdf0a8d20a2e4e8...``).

The command's verdict and main lines::

    PASS  bench        16 of 16 items passed, 144 s
    PASS  slack        45 of 45 items passed, 247 s
    PASS  clocks       16 of 16 items passed, 513 s
    PASS  mutants      2 of 2 items passed, 627 s
    PASS  lvs          11 of 11 items passed, 1155 s
    PASS  drc          3 of 3 items passed, 1854 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       38 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l2c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that follow the command all passed::

    check_keepout: inside: 0 of 549,117 components, 0 of 1,173 pins, 0 of 729,155 wire segments, 0 of 605,277 vias, ...
    check_trunks: 15372 segments on 1374 trunk nets, 0 nets off the rule
    check_clock: pass  skew 0.556 ns, limit 0.600 ns
    check_clock: pass  insertion delay 3.148 ns, limit 3.500 ns
    scan_shift: PASS, all 9 chains shift their own length
    reset_x: no control output unknown after reset, both cores ready
    ir_map: pass  power rail: 549117 pins, worst 8.26 mV (0.459% of 1.8 V, limit 3.0%)
    equiv: passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, run r31
     - Release 1.2, run r34
   * - Setup and hold slack, worst of modes and corners
     - +0.451 and +0.093 ns
     - +0.526 and +0.101 ns
   * - ``clk_l2`` insertion delay and skew, slow corner
     - 3.472 and 0.450 ns
     - 3.148 and 0.556 ns
   * - Clock-pin slew at typical, port register skew
     - 137.93 ps and 0.247 ns
     - 126.57 ps and 0.283 ns
   * - Static drop, VDD and VSS
     - 0.475% and 0.480%
     - 0.459% and 0.465%
   * - Cells, synthesized
     - 37,784
     - 38,930
   * - Mutants caught, all and control
     - 29 of 30 and 20 of 20
     - 29 of 30 and 18 of 20
   * - Lines and branches covered
     - 99.52% and 98.46%
     - 99.69% and 98.51%
   * - Power on the workload (estimate)
     - not compared
     - 132.7 mW

Two control mutants survived the testbench of this commit: 91, the age select of a request
kept in lane 0's TR, and 96, a staged tag write's valid flag of the tag store stuck at 1. The
command accepts 18 of 20 against its bar of 14, and cases for both followed (run r35). Mutant 25
of the draw of all mutants survives as before (CL-3).

``BUFFER_ENTRIES`` stays at 6, the value of the earlier releases. On the mended RTL, synthesis
gives 38,940 cells with 6 entries, 38,168 with 5 and 35,866 with 4, so 4 or 5 entries would come
nearer the estimate of 37,000. The layout was closed at 6 and is not built again with another
value in this release.
