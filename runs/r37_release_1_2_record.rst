r37: make signoff of release 1.2 with both cases
================================================

Run r37 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of commit 84fb8ad,
with an empty home folder and ``build/`` linked to an empty folder. The commit differs from run
r34's by the cases for control mutants 91 and 96 and by documents, so the layout is built from
the same design files. It ended in 2,061 s with make returning 0, and
the routed DEF is byte-equal to run r34's (SHA-256 ``7fdf0a8d20a2e4e8...``), so every layout
figure of run r34 stands. The command wrote its 38 figures to ``runs/signoff.csv`` again, with the
worst wait of an oldest request at 14 cycles over the longer ``aging`` run, and every own check
passed, the keep-out check with nothing inside.

The command's verdict and main lines::

    PASS  bench        16 of 16 items passed, 146 s
    PASS  slack        45 of 45 items passed, 229 s
    PASS  clocks       16 of 16 items passed, 497 s
    PASS  mutants      2 of 2 items passed, 596 s
    PASS  lvs          11 of 11 items passed, 1095 s
    PASS  drc          3 of 3 items passed, 1675 s
    N/A   record       38 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l2c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r34
     - Run r37
   * - Setup and hold slack
     - +0.526 and +0.101 ns
     - +0.526 and +0.101 ns
   * - Mutants caught, all and control
     - 29 of 30 and 18 of 20
     - 29 of 30 and 20 of 20
   * - Lines and branches covered
     - 99.69% and 98.51%
     - 99.69% and 98.51%
   * - Worst wait of an oldest request
     - 12 cycles
     - 14 cycles
   * - Run time
     - 2,277 s
     - 2,061 s

A run with the release bars on this record was not made.
