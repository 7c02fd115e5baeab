r29: release run of both configurations on the fixed commit
============================================================

Run r29 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean clone of commit 535162e,
which holds the fix of the ECO view checks' RTL list, with an empty home folder and ``build/``
linked to an empty folder. It ran to its end in 8,799 s and make returned 0. It decides release
1.1.

Both layouts were rebuilt from the clean checkout. Release 1.0's routed DEF is byte-equal to that
of runs r18 to r20 and r25 to r28 (SHA-256 ``bdc3333e...``), and the ECO's to that of runs r24,
r26 and r27 (``cf84c041...``). The routing stage reported its 2 trunk nets off the rule as a count,
and the build log holds no ignored error.

Both configurations gave SIGNOFF PASS with the release bars::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 882 s
    PASS  drc          3 of 3 items passed, 3274 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS l2c: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 461 s
    PASS  mutants      2 of 2 items passed, 755 s
            note: survivor 95 (control): ...l2c_fill_buffer.sv:193: 'clear_set[lane] == line[index][7:0]' st...
    PASS  drc          3 of 3 items passed, 3897 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS l2c_replay_age: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off report)
     - ``signoff/l2c.toml``
     - ``signoff/l2c_replay_age.toml``
   * - Setup slack, worst of modes and corners
     - +0.786228 ns
     - +0.450903 ns
   * - Hold slack, worst of modes and corners
     - +0.093381 ns
     - +0.093482 ns
   * - Clock-pin slew at typical
     - 113.095 ps
     - 137.93 ps
   * - Mutants caught, all and control
     - 96.7% and 100.0%
     - 96.7% and 95.0%
   * - Cells synthesized, added and removed
     - 37,685
     - 37,784, with 679 added and 0 removed by the ECO

Every own check of release 1.0's layout passed: the floorplan and scan rules, the trunk rule (0 of
1,280 nets off), skew and insertion delay (0.463 and 3.470 ns), the scan shift of all 9 chains
(8,204 flops), the four-state reset check, the workload on the routed netlist (8.000 words per
cycle), the IR drop map (0.472% and 0.478%), the tag write queue proof, and the view checks, among
them the Liberty check of all 1,171 ports at each corner with 0 failures.

Every own check of the ECO layout passed but one, the ECO's own insertion delay target, which
``signoff/pending`` lists::

    check_clock: pass  skew 0.450 ns, limit 0.600 ns
    check_clock: pass  insertion delay 3.472 ns, limit 3.500 ns
    check_clock: fail  insertion delay 3.472 ns, limit 3.400 ns

The other checks of the ECO layout were: the trunk rule (0 of 1,280 nets off), the scan shift of
all 9 chains (8,208 flops), the four-state reset check and the routed workload (8.000 words per
cycle) on the patched copy, the IR drop map (0.475% and 0.480%), the replay gap case failing on
the release RTL as it must, the net search of the ECO (84 of 84 points), and the view checks. The
LEF check found the ECO's outline, 1,173 pins and keep-out equal to release 1.0's, and the
Liberty check found 0 failures at each corner. The equivalence of the ECO netlist with the patched
RTL passed.

Control survivor 95 of the ECO's draw is the one of runs r24 and r26 (design review RM-12). The
older request case then caught it (run r30), and release 1.1 is tagged after the release run r31
of the commit with the case.
