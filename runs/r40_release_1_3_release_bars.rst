r40: the release bars on release 1.3
====================================

Run r40 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean clone of commit f9d6201,
the commit that records run r39, with an empty home folder and ``build/`` linked to an empty
folder. The design files are those of commit e2ed336, so the build is that of run r39, and the
routed DEF is byte-equal to r39's (SHA-256 ``983d88314615ba90...``). With ``--release`` the command
also holds every figure to the record that run r39 wrote, and it ended in 2,099 s with make
returning 0::

    PASS  bench        16 of 16 items passed, 154 s
    PASS  slack        45 of 45 items passed, 254 s
    PASS  clocks       16 of 16 items passed, 460 s
    PASS  mutants      2 of 2 items passed, 597 s
    PASS  lvs          11 of 11 items passed, 1079 s
    PASS  drc          3 of 3 items passed, 1688 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       40 of 40 items passed, 0 s
    SIGNOFF PASS l2c: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed again with the figures of run r39 (skew 0.504 ns, insertion delay
3.162 ns, trunks 0 of 1,270 nets off, IR drop 0.466% and 0.472%, all 9 scan chains). Nothing
failed or was left out.
