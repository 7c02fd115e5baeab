r27: the ECO layout's own checks after the view-check fix
=========================================================

Run r27 is ``make eco-checks THREADS=8`` in the build of run r26, with an empty home folder, after
that clone was moved to commit 2d538df, which holds the fix of the view checks' RTL list. The
fault of run r26 had left the reference of the ECO's net search written from the patched RTL, so
that reference was removed first and make wrote it again from the release RTL.

Make then ran the net search, the ECO stage, the GDS merge and the ECO views again, because their
inputs were newer. The search found all 84 points, and its plan and connection tables are
byte-equal to those of run r26. The ECO stage gave a DEF byte-equal to those of runs r24 and r26
(SHA-256 ``cf84c041...``). The merged GDS differs from run r24's only in the dates of its 576
library and structure headers: a record-by-record digest with those dates set to zero is the
same for both. The sign-off command was not run again on this GDS; its last verdicts on the same
DEF are those of runs r24 and r26.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check of the ECO layout
     - Result
   * - Trunk rule
     - 0 of 1,280 trunk nets off the rule
   * - Skew and insertion delay, slow corner
     - 0.450 and 3.472 ns, pass
   * - The ECO's own insertion delay target of 3.40 ns
     - fails at 3.472 ns, as ``signoff/pending`` lists it
   * - Scan shift through every chain of the ECO netlist
     - 9 of 9 chains, 8,208 scan flops
   * - Four-state reset check, patched RTL
     - pass
   * - Bench workload on the ECO netlist
     - 8.000 words per cycle
   * - Static IR drop map
     - 0.475% on VDD and 0.480% on VSS
   * - View checks: GDS digest, LEF against release 1.0's outline, pins and keep-out,
       netlist, SPEF, Liberty on every port at each corner
     - pass; Liberty 0 failed at each of the three corners
   * - Equivalence of the ECO netlist with the patched RTL, registers paired
     - passed, with the patched RTL as the reference
   * - Replay gap case on the release RTL
     - fails, 4 cycles over its reference on both cores, as it must

``make eco-checks`` ended with exit status 0 after 1,006 s. Release 1.0's half of ``make signoff`` does not read the
list that changed, and its results in run r26 stand. What run r27 leaves out is a whole
``make signoff`` on a clean checkout of the fixed commit, which the tag of release 1.1 waits for.
