r28: release bars on a clean checkout of the fixed commit, first half
=====================================================================

Run r28 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean clone of commit b28c418,
which holds the fix of the ECO view checks' RTL list, with an empty home folder and ``build/``
linked to an empty folder. It was stopped 90 minutes in, once release 1.0's half had finished and
the ECO's sign-off run had begun, so that the project could be landed within the session. It gives
no verdict on the ECO's configuration.

Both layouts were rebuilt from the clean checkout before the first sign-off run. Release 1.0's
routed DEF is byte-equal to that of runs r18 to r20, r25 and r26 (SHA-256 ``bdc3333e...``), and the
ECO's to that of runs r24, r26 and r27 (``cf84c041...``). The fix changes no rule of release 1.0's
database, and the build log holds no ignored error.

Release 1.0's configuration gave SIGNOFF PASS with the release bars::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1124 s
    PASS  drc          3 of 3 items passed, 4019 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS l2c: 30 passed; not applicable: frozen, rebuilt, levels, faults
      setup_slack_ns 0.786228, hold_slack_ns 0.093381, clock_slew_ps 113.095
      mutants_percent 96.7, control_mutants_percent 100.0

Every own check of release 1.0's layout passed again: the floorplan and scan rules, the trunk rule
(0 of 1,280 nets off), skew and insertion delay (0.463 and 3.470 ns), the scan shift of all 9
chains, the four-state reset check, the workload on the routed netlist (8.000 words per cycle),
the IR drop map (0.472% and 0.478%), the tag write queue proof, and the view checks, among them
the Liberty check at each corner with 0 failures and the equivalence of the routed netlist with
the RTL.

After the stop, ``make eco-view-checks`` ran in this clean build, which is the case that failed in
run r26. The view checks' second make no longer wrote the net search's reference again (the file
kept its time of the build), and every view check of the ECO layout passed in 185 s: the GDS
digest, the LEF against release 1.0's outline, pins and keep-out, the netlist, the SPEF, the
Liberty check at each corner with 0 failures, and the equivalence of the ECO netlist with the
patched RTL. The other own checks of the ECO layout were not run in this build.

Release 1.1 is still not tagged: the release run of both configurations on one commit with the
fix stays to be made.
