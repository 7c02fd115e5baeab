r35 and r36: release bars and the two control survivors
=======================================================

Run r34 left control mutants 91 and 96 alive. Two cases were added to the testbench, each shown
failing on a patch of the RTL that has the mutant's effect, and each passing on the design:

- The kept age case (``aging`` run) keeps a write R of core 0 in lane 0's TR behind a bank hold
  while a younger write of core 1 to R's set reaches HB, and holds R's answer to 3 cycles after
  the request ahead of it. With ``tests/cases/kept_age_stuck.patch`` (the kept request shows the
  age loaded into TR instead of its own) 2 of its 24 trials answer R after 5 cycles.
- The full tag write queue case (``collide`` run) fills the queue to its eight writes with
  preload fills released at six delays against clean writes of both cores, and checks every
  written line in memory after a write back. The mutant of the draw changes only the way mask of
  the head write of a full queue, which the case first missed while both cores' lines sat in way
  0. With core 1's lines moved to another way, ``tests/cases/stage_ways_stuck.patch`` leaves 19 of
  96 written lines wrong. ``tests/cases/stage_valid_stuck.patch``, which stores the whole payload
  of an idle stage, left 26 wrong before the move and was not run after it.

Run r35 was ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean clone of commit 25c3cad,
which has the kept age case but not the move of core 1's lines. Every check passed but the
record, which compares the figures with those of run r34::

    PASS  drc          3 of 3 items passed, 1790 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       39 of 40 items passed, 0 s
            fail bench_worst_wait_cycles: 14, recorded as 12 (within 0.24)
    SIGNOFF FAIL l2c (not signed off): 29 passed; failed: record

The kept age case joined the ``aging`` run, which prints the worst wait of an oldest request
over the whole run, so the figure is that of the longer run, still far below the bounds of 99
and 97 cycles. The routed DEF is byte-equal to run r34's, every other figure repeated, and every
own check passed; make returned 2 after 2,192 s because the command failed. Its mutant run left survivor 96 alone
(19 of 20).

Run r36 was the command's bench, coverage and mutant groups on a clean clone of commit 3da681b,
which moves core 1's lines, with 6 cores::

    PASS  bench        16 of 16 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  mutants      2 of 2 items passed, 339 s
    SIGNOFF PARTIAL l2c (not signed off): 5 passed; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r34
     - Run r35
     - Run r36
   * - Control mutants caught
     - 18 of 20 (91, 96 survive)
     - 19 of 20 (96 survives)
     - 20 of 20
   * - All mutants caught
     - 29 of 30 (25 survives)
     - 29 of 30
     - 29 of 30
   * - Lines and branches covered
     - 99.69% and 98.51%
     - 99.69% and 98.51%
     - 99.69% and 98.51%
   * - Worst wait of an oldest request
     - 12 cycles
     - 14 cycles
     - 14 cycles

The figures were then recorded again by run r37 on the testbench with both cases.
