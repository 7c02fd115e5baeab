r39: make signoff of release 1.3
================================

Run r39 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of commit e2ed336,
with an empty home folder and ``build/`` linked to an empty folder. It rebuilt the kit copy,
synthesis, the flow to GDS and the hand-off views, ran the sign-off command, which wrote its 38
figures to ``runs/signoff.csv``, and then every own check. It ended in 2,243 s with make
returning 0. Its routed DEF is byte-equal to the one that the flow built from the same RTL and
flow in the trials of run r38 (SHA-256 ``983d88314615ba90...``).

The command's verdict and main lines::

    PASS  bench        16 of 16 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 189 s
    PASS  slack        45 of 45 items passed, 253 s
    PASS  clocks       16 of 16 items passed, 577 s
    PASS  mutants      2 of 2 items passed, 620 s
    PASS  lvs          11 of 11 items passed, 1166 s
    PASS  drc          3 of 3 items passed, 1829 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       38 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l2c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that follow the command all passed::

    check_keepout: inside: 0 of 549,993 components, 0 of 1,173 pins, 0 of 721,538 wire segments, 0 of 605,172 vias, ...
    check_trunks: 14618 segments on 1270 trunk nets, 0 nets off the rule
    check_clock: pass  skew 0.504 ns, limit 0.600 ns
    check_clock: pass  insertion delay 3.162 ns, limit 3.500 ns
    scan_shift: PASS, all 9 chains shift their own length
    reset_x: no control output unknown after reset, both cores ready
    ir_map: pass  power rail: 549993 pins, worst 8.40 mV (0.466% of 1.8 V, limit 3.0%)
    ir_map: pass  ground rail: 549993 pins, worst 8.49 mV (0.472% of 1.8 V, limit 3.0%)
    check_gds: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, run r34
     - Release 1.3, run r39
   * - Setup and hold slack, worst of modes and corners
     - +0.526 and +0.101 ns
     - +0.827 and +0.077 ns
   * - ``clk_l2`` insertion delay and skew, slow corner
     - 3.148 and 0.556 ns
     - 3.162 and 0.504 ns
   * - Clock-pin slew at typical, port register skew
     - 126.57 ps and 0.283 ns
     - 98.51 ps and 0.268 ns
   * - Static drop, VDD and VSS
     - 0.459% and 0.465%
     - 0.466% and 0.472%
   * - Cells, synthesized
     - 38,930
     - 39,301
   * - Mutants caught, all and control
     - 29 of 30 and 18 of 20
     - 29 of 30 and 20 of 20
   * - Lines and branches covered
     - 99.69% and 98.51%
     - 99.69% and 98.52%
   * - Worst wait of the aging run
     - 12 (14 in run r37)
     - 13
   * - Global route overflow, adjusted capacity only
     - 13 tracks on 12 gcell edges
     - 15 tracks on 15 gcell edges
   * - Power on the workload (estimate)
     - 132.7 mW
     - 132.1 mW

Mutant 25 of the draw of all mutants survives as before (CL-3). The bench's figures that the
documents state are unchanged, and the worst wait of the aging run is 13 cycles with the stale
order case in that run. The global route's overflow is over the router's adjusted capacity only,
with no gcell edge short of real tracks, and detailed routing left no marker.

``BUFFER_ENTRIES`` stays at 6, the value of the earlier releases. On the RTL of this release,
synthesis gives 39,311 cells with 6 entries, 38,731 with 5 and 35,481 with 4 (the flow's own count,
which the sign-off command puts at 39,301 for 6), so 4 entries would come nearest the estimate of
37,000. The layout was closed at 6 and is not built again with another value in this release.
