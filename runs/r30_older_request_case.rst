r30: older request case for control survivor 95
===============================================

Control survivor 95 of the ECO's draw, lane 0's set compare of fill entry 5 stuck at 1, survived
the patched testbench of release 1.1 (design review RM-12). The fault frees a held fill entry on
a lane 0 tag clear of its way in any set. On the patched RTL only a lane 0 decision that is older
than the entry's request, made in the entry's held cycles after such a clear, can take the freed
way, and no case built that order.

The older request case, added to the patched testbench's ``maint`` run, builds it with one cache
way (three RAM ways) and in-order memory reads at a latency of 2. Core 0 parks on a miss in set
S + 1 with a read of set S queued behind it, and core 1 then misses on S, so core 0's read is the
older request of S. Both fills are held while an invalidate walk of 24 other lines runs on lane 0
and clears the cache way in other sets, and they are released back to back at 40 delays after
the command. The case asserts at the memory port that core 1's line is fetched exactly once,
because the fresh way must stay out of the older request's victim choice until core 1 has used
it, and the reference model checks every answer as usual.

Run r30 is the sign-off command's bench, coverage and mutant items of the ECO's configuration on a
clean clone of commit dec3b57, which adds the case, with 6 cores::

    PASS  bench        16 of 16 items passed, 236 s
    PASS  coverage     3 of 3 items passed, 251 s
    PASS  mutants      2 of 2 items passed, 746 s
    SIGNOFF PARTIAL l2c_replay_age (not signed off): 5 passed; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r29 (release 1.1)
     - Run r30
   * - Control mutants caught
     - 19 of 20 (95.0%), survivor 95
     - 20 of 20 (100.0%)
   * - All mutants caught
     - 29 of 30, survivor 25
     - 29 of 30, survivor 25
   * - Lines and branches covered
     - 99.52% and 98.46%
     - 99.52% and 98.46%

Beside the run, a bench build of the patched copy with ``tests/cases/fresh_way_any_set_lane0.patch``
applied, which is mutant 95's fault, fails ``+test=maint +seed=6`` in 16 of the case's 40 trials::

    BENCH FAIL at cycle 158943: older request trial 39, fill delay 39: core 1's line d634e fetched 2 times
    BENCH FAIL: 16 errors

A build without the probes fails the same 16 trials, and without the patch every trial fetches
the line once. The case also catches ``fresh_way_any_set_lane1.patch`` in 18 trials. It adds about
24,000 cycles to the ``maint`` run. Survivor 25 stays proved equal at the ports (CL-3).

This run is no sign-off: the layout items were not run, because the case changes only the
testbench. Run r31 is the release run of the whole commit.
