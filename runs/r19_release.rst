r19: release run, make signoff with the release bars
====================================================

Run r19 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean clone of commit
5527f52, with an empty home folder and ``build/`` linked to an empty folder. Its design files are
those of commit 108c761, which run r18 signed off, and the commits since then change only the
documents and the run records. The run rebuilt the kit copy, synthesis, the flow to GDS and the
hand-off views, ran the sign-off command with ``--release``, and then every own check. It took
83 minutes, 69 of them in the DRC deck.

With ``--release`` the command also compares its figures with ``runs/signoff.csv``, which run
r18 wrote, and fails on anything still open. The record check passed on all 33 figures and the
pending list is empty. The routed DEF is byte-equal to run r18's, so every layout figure repeats
exactly. The GDS differs from r18's only in the date stamps of its library and of its 567 cells:
with those 568 records blanked, both files give the same digest. Its own digest in this run is
5b0fdb363a5044e3..., and the view check compares it with the GDS that the command judged in the
same build.

The command's verdict and main lines::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            survivor 25 (all), survivors 90 and 95 (control)
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 4159 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS l2c: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    setup_slack_ns=0.78623 hold_slack_ns=0.093381 synth_cells=37685 die_area_um2=7.5873e+06
    power_mw=132.6 bench_worst_wait_cycles=13 bench_miss_lines_per_cycle=0.1818

The project's own checks after the command::

    check_floorplan: 0 failed
    check_trunks: 14313 segments on 1280 trunk nets, 0 nets off the rule
    check_clock: pass  skew 0.463 ns, limit 0.600 ns
    check_clock: pass  insertion delay 3.470 ns, limit 3.500 ns
    scan_shift: PASS, all 9 chains shift their own length
    gate-workload: pass, bank_words_per_cycle 8.000
    reset_x: no control output unknown after reset, both cores ready
    ir_map: pass  power rail ... 0.472%, ground rail ... 0.478% (limit 3.0%)
    SBY [build/proof/prove] DONE (PASS, rc=0)
    check_gds: pass
    check_liberty: ss_100C_1v60 largest difference -0.0296 ns (dma_awvalid hold), 0 failed
    equiv: passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r18
     - r19
   * - Setup, worst over modes and corners
     - +0.786 ns
     - +0.786 ns
   * - Hold, worst over corners
     - +0.093 ns
     - +0.093 ns
   * - clk_l2 skew and insertion delay (slow corner)
     - 0.463 and 3.470 ns
     - 0.463 and 3.470 ns
   * - IR drop, VDD and VSS
     - 0.472% and 0.478%
     - 0.472% and 0.478%
   * - Power on the workload (estimate)
     - 132.6 mW
     - 132.6 mW
   * - Synthesized cells
     - 37,685
     - 37,685
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Run time
     - 79 minutes
     - 83 minutes

What stays open is unchanged from run r18: the global-route overflow over the adjusted capacity
at the routing stage (CL-6), the insertion-delay margin of 0.030 ns (CL-7), the hand-derived wait
bounds (CR-3), and the control survivors 90 and 95, which the sign-off command accepts within
its limit of 14 of 20 but which no case of this commit's testbench catches (CL-3).

Beside the run, on the same commit: ``make model-counterexamples`` reproduced all 11 expected
errors. ``make model`` ran past the 300 s limit in ``pipeline`` and ``pipeline_locked`` with three
checker threads beside the release run, and in ``pipeline`` with the usual four beside a bench
build, where the other four runs passed. With
``MODEL_TIME_LIMIT=900`` every run passed, ``pipeline`` in 309 s and ``pipeline_locked`` in 291 s,
with the same state counts as before.
