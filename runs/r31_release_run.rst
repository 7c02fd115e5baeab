r31: release run with the older request case
=============================================

Run r31 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean clone of commit bf9e7eb,
with an empty home folder and ``build/`` linked to an empty folder. The commit differs from run
r29's only by the older request case of the patched testbench and the records of run r30. It ran
to its end in 10,670 s (2 h 58 min) and make returned 0. It decides release 1.1.

Both layouts were rebuilt from the clean checkout, byte-equal to those of run r29: release 1.0's
routed DEF has SHA-256 ``bdc3333e...`` and the ECO's ``cf84c041...``. The build log holds no
ignored error.

Both configurations gave SIGNOFF PASS with the release bars, and the ECO's mutant run left no
control survivor::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1099 s
    PASS  drc          3 of 3 items passed, 4437 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS l2c: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 644 s
    PASS  mutants      2 of 2 items passed, 826 s
    PASS  drc          3 of 3 items passed, 4322 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS l2c_replay_age: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off report)
     - ``signoff/l2c.toml``
     - ``signoff/l2c_replay_age.toml``
     - ECO, run r29
   * - Setup slack, worst of modes and corners
     - +0.786228 ns
     - +0.450903 ns
     - +0.450903 ns
   * - Hold slack, worst of modes and corners
     - +0.093381 ns
     - +0.093482 ns
     - +0.093482 ns
   * - Clock-pin slew at typical
     - 113.095 ps
     - 137.93 ps
     - 137.93 ps
   * - Mutants caught, all and control
     - 96.7% and 100.0%
     - 96.7% and 100.0%
     - 96.7% and 95.0%
   * - Lines and branches covered
     - 99.52% and 98.46%
     - 99.52% and 98.46%
     - 99.52% and 98.46%
   * - Cells added and removed by the ECO
     - n/a
     - 679 and 0
     - 679 and 0

The one survivor in each configuration is mutant 25 of the draw of all mutants, which
``make dma-queue-equiv`` proves equal at the ports (CL-3).

Every own check of release 1.0's layout passed: the floorplan and scan rules, the trunk rule (0 of
1,280 nets off), skew and insertion delay (0.463 and 3.470 ns), the scan shift of all 9 chains
(8,204 flops), the four-state reset check, the workload on the routed netlist (8.000 words per
cycle), the IR drop map (0.472% and 0.478%), the tag write queue proof, and the view checks, among
them the Liberty check of all ports at each corner with 0 failures.

Every own check of the ECO layout passed but the ECO's own insertion delay target, which
``signoff/pending`` lists::

    check_clock: pass  skew 0.450 ns, limit 0.600 ns
    check_clock: pass  insertion delay 3.472 ns, limit 3.500 ns
    check_clock: fail  insertion delay 3.472 ns, limit 3.400 ns

The others were the trunk rule (0 of 1,280 nets off), the scan shift of all 9 chains (8,208
flops), the four-state reset check and the routed workload (8.000 words per cycle) on the patched
copy, the IR drop map (0.475% and 0.480%), the replay gap case failing on the release RTL as it
must, the ECO's net search (84 of 84 points), and the view checks. The LEF check found the ECO's
outline, 1,173 pins and keep-out equal to release 1.0's, the Liberty check found 0 failures at each
corner, and the ECO netlist was proved equal to the patched RTL.

Release 1.1 is tagged on the commit that records this run. The run took 31 minutes longer than
r29, mostly in the sign-off command's DRC and LVS of both layouts.
