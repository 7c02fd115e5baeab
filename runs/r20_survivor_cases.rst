r20: cases for the last control survivors, record renewed
=========================================================

Run r20 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of commit 0373467,
with an empty home folder and ``build/`` linked to an empty folder, in 75 minutes. It follows
release 1.0 and changes only the testbench and the documents. The RTL, constraints and flow are
those of the release, and the routed DEF is byte-equal to that of run r19.

Control survivors 90 and 95 of run r18's draw both needed a sharper stimulus. For 95, where fill
entry 5 takes a clear of its way in any set as one of its own set, a lane 0 clear of another set
reaches the entry only while core 1's fill is released as the walk's first read goes out, and the
walk then reaches the set first only at some memory latencies. The ``maint`` run's fresh-way
trials now also run with the walk on lane 0 at sixteen latencies, 43 trials in all. For 90, which
holds the fill's bank age at 0, the fill is starved only while a requester that has already
waited wants its banks in every cycle. The ``aging`` run now streams hits from both cores and a
fixed DMA burst on one bank group and times preload fills there, from the last read beat to the
done interrupt, against the fill's bank wait of three cycles and five for its tag write. Each
fault is kept as a patch in ``tests/cases``, and a bench built from the patched RTL fails::

    BENCH FAIL at cycle 7987: fill wait: preload of set d0 done 347 cycles after its last read beat, 9 without contention
    BENCH FAIL at cycle 129381: fresh way trial 1, offset 0, latency 3 : line ba610 fetched 2 times

While the new cases were tried on other seeds, ``aging`` failed with seeds 1 and 3 on the
unchanged bench: a hit of core 0 took 26 cycles against a limit of 10. The line had been fetched
twice, so the timed request was a miss, because the misses beside group B's DMA reads had evicted
some of the lines that the next step times as hits (CL-12). The step now loads the lines again
first, and seeds 1 to 20 of ``aging`` pass. The worst wait of the wait case moved from 13 to 12
cycles with the changed traffic.

The command's verdict and main lines::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 25 (all): rtl/l2c_dma_slave.sv:355: ...
    PASS  drc          3 of 3 items passed, 3603 s
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l2c: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    mutants_percent 96.667, control_mutants_percent 100.0
    lines_percent 99.52, branches_percent 98.455

Every own check passed with the figures of run r19 (clock skew 0.463 ns and insertion delay
3.470 ns, IR drop 0.472% and 0.478%, scan shift on 9 chains, the gate-level workload at 8.000
words per cycle, the tag queue proof, the view checks and the equivalence of the hand-off
netlist).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r19
     - r20
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.52% and 98.46%
     - 99.52% and 98.46%
   * - Worst wait in the wait case (``aging``)
     - 13 cycles
     - 12 cycles
   * - ``maint`` and ``aging`` simulated cycles
     - 128,943 and 40,549
     - 134,518 and 44,060 (before the reload of CL-12)
   * - Setup and hold
     - +0.786 and +0.093 ns
     - +0.786 and +0.093 ns

The only survivor is 25 of the full draw, which ``make dma-queue-equiv`` proves equal at the
ports. The lane 0 form of 95 is caught at some latencies only: with sixteen latencies every seed
tried caught it at least three times. Beside the run, ``make bench`` with the project's probes on
commit 4a101de passed all 12 runs, and ``aging`` passed with seeds 1 and 3 in that build. Not
run here: the release bars, which stay with release 1.0.
