r25: release bars on a clean checkout, release 1.0's configuration
==================================================================

Run r25 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean clone of commit d4a9fb4,
which holds run r24's ECO stage and record, with an empty home folder and ``build/`` linked to an
empty folder. ``make signoff`` rebuilds the kit copy, synthesis, release 1.0's flow to GDS and its
hand-off views, runs the sign-off command on ``signoff/l2c.toml``, then release 1.0's own checks,
then builds the ECO and runs the command on ``signoff/l2c_replay_age.toml`` and the ECO's own
checks.

Release 1.0's half finished and passed. The routed DEF is byte-equal to that of runs r18 to r20,
so release 1.0's RTL, constraints and database scripts still rebuild the signed-off layout, and the
configuration passes with the view writers and checks of release 1.1. The release bars compare the
figures with ``runs/signoff.csv``, and the record check passed on all 33 of them. The command's
verdict and main lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 213 s
    PASS  slack        45 of 45 items passed, 580 s
    PASS  mutants      2 of 2 items passed, 1063 s
            note: survivor 25 (all): rtl/l2c_dma_slave.sv:355: u_dma_slave.queue_write[0] inverted ...
    PASS  clocks       16 of 16 items passed, 1275 s
    PASS  lvs          11 of 11 items passed, 2775 s
    PASS  drc          3 of 3 items passed, 4466 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS l2c: 30 passed; not applicable: frozen, rebuilt, levels, faults

    setup +0.786 ns, hold +0.093 ns, clock-pin slew 113.09 ps at the typical corner
    mutants 29 of 30, control 20 of 20

Release 1.0's own checks all passed: the floorplan and scan rules, the trunk rule (0 of 1,280
trunk nets off), skew and insertion delay (0.463 and 3.470 ns), the scan shift of all 9 chains,
the four-state reset check, the tag write queue proof, the workload on the routed netlist
(8.000 words per cycle), the IR drop map (0.472% and 0.478%), and the view checks, among them the
Liberty check on every port at each corner and the GDS digest against the GDS that the command
judged.

The ECO's half did not finish: its sign-off run was stopped before its end, so this run gives no
verdict on ``signoff/l2c_replay_age.toml`` with the release bars. That configuration's last whole run is run r24, without the release bars and in a
working build. Release 1.1 is not tagged: the release run of both configurations stays to be made
on the release commit.
