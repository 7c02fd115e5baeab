r26: release run of both configurations, and a fault in the ECO view checks
============================================================================

Run r26 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean clone of commit 7164c1d,
with an empty home folder and ``build/`` linked to an empty folder. It took 10,448 s (2 h 54 min).
The sign-off command took 74 minutes on release 1.0's configuration and 70 on the ECO's, each
ending with the DRC deck. Both configurations gave SIGNOFF PASS with the
release bars, and every own check of release 1.0's layout passed. Of the ECO layout's own
checks, the view checks failed on a fault of the makefile, and the ECO's own insertion delay
target failed as ``signoff/pending`` lists it, so ``make signoff`` ended with an error.

The sign-off command
--------------------

Both routed DEFs are byte-equal to those judged before: release 1.0's to runs r18 to r20 and r25
(SHA-256 ``bdc3333e...``), and the ECO's to run r24's (``cf84c041...``). The record check compared
the figures of each configuration with ``runs/signoff.csv`` and passed on all 33 of each, so every
figure of runs r20 and r24 came out again. The command's lines for the release bars and its
verdicts, with the figures from each report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1055 s
    PASS  drc          3 of 3 items passed, 4448 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS l2c: 30 passed; not applicable: frozen, rebuilt, levels, faults
      setup_slack_ns 0.786228, hold_slack_ns 0.093381, clock_slew_ps 113.095
      mutants_percent 96.7, control_mutants_percent 100.0

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 709 s
    PASS  mutants      2 of 2 items passed, 1050 s
            note: survivor 95 (control): ...l2c_fill_buffer.sv:193: 'clear_set[lane] == line[index][7:0]' st...
    PASS  drc          3 of 3 items passed, 4180 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS l2c_replay_age: 31 passed; not applicable: rebuilt, levels, faults
      setup_slack_ns 0.450903, hold_slack_ns 0.093482, clock_slew_ps 137.93
      cells_added 679, cells_removed 0, mutants_percent 96.7, control_mutants_percent 95.0

Control survivor 95 of the ECO's draw is the same as in run r24. Design review row RM-12 gives
its cause and the cases that were tried.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Check
     - Release 1.0 layout
     - ECO layout
   * - Floorplan and scan rules of the placed design
     - pass
     - stands for both
   * - Trunk rule
     - 0 of 1,280 nets off
     - 0 of 1,280 nets off
   * - Skew and insertion delay, slow corner
     - 0.463 and 3.470 ns, pass
     - 0.450 and 3.472 ns, pass
   * - The ECO's own insertion delay target of 3.40 ns
     - n/a
     - fails at 3.472 ns, as listed
   * - Scan shift through every chain
     - 9 of 9 chains, 8,204 flops
     - 9 of 9 chains, 8,208 flops
   * - Four-state reset check
     - pass
     - pass, patched RTL
   * - Bench workload on the routed netlist
     - 8.000 words per cycle
     - 8.000 words per cycle
   * - Static IR drop map
     - 0.472% and 0.478%
     - 0.475% and 0.480%
   * - Tag write queue proof and DMA queue proofs
     - pass
     - stand for both
   * - View checks
     - pass
     - failed before they ran (see below)
   * - Replay gap case on the release RTL
     - n/a
     - fails on the release RTL, as it must

The fault
---------

The ECO's view checks run a second make with the synthesis directory and the RTL list set to
those of the patched copy, so that the equivalence check compares the ECO netlist with the patched
RTL. The views depend on the ECO DEF, whose rules reach the search for the ECO's nets and its
reference of the release RTL, and that reference read the same RTL list. In this clean build the
reference was therefore written again from the patched RTL, and the search then stopped on its
first check (``eco-locate: FAIL the reference register at bit 13145 has no name of the
netlist``), before it could write a plan and start the ECO stage again from it. In run r24 the
working build's reference was newer than the patched copy, so make kept it.

Synthesis and its equivalence reference now take a list of their own, which the ECO's view
checks set alone, and the reference and the patched copy keep the release RTL in every
sub-make. The change touches no rule of release 1.0's database. Run r27 repeats the ECO layout's
own checks in this run's build on the commit with the fix.

Release 1.1 is not tagged, because this run's commit holds the fault. The release run stays to
be made on the commit with the fix.
