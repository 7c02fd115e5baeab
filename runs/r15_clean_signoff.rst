r15: make signoff from a clean checkout
=======================================

Run r14 ran the flow from the clock tree stage onwards in a build folder that already held the
synthesized netlist and the placement. To show that the committed files alone give that result,
``make signoff`` ran on a fresh clone of commit 88cbb87, with an empty build folder and an empty
home folder. It synthesized the RTL, ran every layout stage, the sign-off command without
``--record`` and every own check, and took 41 minutes 40 seconds. It exited with status 0.

The final DEF came out byte for byte the same as run r14's (sha256 2ecb4c6580aa...). Without
``--record`` the command also ran its record check against runs/signoff.csv as run r14 left it,
and every figure matched within its tolerance::

    PASS  lock         2 of 2 items passed
    PASS  lvs          11 of 11 items passed, 1378 s
    PASS  drc          3 of 3 items passed, 2169 s
    SIGNOFF PASS l2c: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks gave the same results as in run r14::

    check_floorplan: 0 failed
    check_trunks: 13878 segments on 1247 trunk nets, 0 nets off the rule
    check_clock: pass  skew 0.493 ns, limit 0.600 ns
    check_clock: pass  insertion delay 3.299 ns, limit 3.500 ns
    scan_shift: PASS, all 9 chains shift their own length
    gate-workload: pass, bank_words_per_cycle 8.000
    ir_map: 0 failed

The four-state reset check passed, and the tag queue proof ended in a successful k-induction.
This run is the sign-off of the block. Its figures are those of run r14.
