r17: clock tuning on extracted wires, upper stages moved, global route overflow
==============================================================================

Run r14 met the clk_l2 targets with 0.107 ns of skew margin and 0.201 ns of insertion margin,
and its tree was tuned on estimated wires. This run compared the tree stage's estimate with the
extraction of r14's routed layout, sink by sink, and grouped the difference by the branch above
each register. The estimate put branches between 0.06 ns late and 0.10 ns early. The latest
branch of the extracted tree was also the one that extraction delayed most: the DMA queue's clock
gates south of the tags, behind a clkinv_16 (``clkbuf_6_0__f_clk_l2``) that drove six leaves and
0.46 pF at 0.51 ns of slew, and a clkinv_8 above it at 0.40 ns. Fitting the clock wire values
again moved every branch together and left the spread as it was, and an estimate from the global
routes spread as widely (0.17 ns), so no estimate could rank the branches better.

The ECO stage now runs the tree stage's rule once more on the extracted wires, on the stages
above registers within 0.08 ns of the latest arrival, and routes the changed nets again. On r14's
route it upsized the clkinv_8 and split the clkinv_16 and the three leaves below it:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Variant on r14's route
     - Skew (ns)
     - Insertion (ns)
     - Setup (ns)
     - Trunks off
   * - r14, no clock ECO
     - 0.493
     - 3.299
     - +1.015
     - 0
   * - window 0.05 or 0.08 ns (kept)
     - 0.418
     - 3.224
     - +1.018
     - 0
   * - window 0.10 ns
     - 0.529
     - 3.336
     - +1.020
     - 1
   * - window 0.12 ns
     - 0.510
     - 3.318
     - +0.996
     - 9
   * - window 0.20 ns (3 upsized, 19 split)
     - 0.551
     - 3.320
     - +0.985
     - 14

Wider windows also changed stages above early branches, and their parents' extra load made
other branches later. New trunk nets first routed on met2, until they were given the router's
met3 and met4 range as the other trunks have. Placing split copies at the middle of their loads
in the tree stage, instead of beside the original, gave 1.164 ns of skew and was dropped.

The write's bank request rule (CR-3) then changed the netlist, and the placement moved. The tree
builder put the stage below the root pair at (1045, 843) um, 640 um west of the pin's column,
with its eastern child at (1904, 810) um, and the tuning split the root pair. The routed tree
reached 3.685 ns and 0.771 ns. Variants of the tree stage on that placement, judged on the
estimate (latest and earliest arrival with derates, over all sinks):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Tree stage variant
     - Latest (ns)
     - Skew (ns)
     - Routed
   * - as in r14
     - 4.067
     - 0.781
     - 3.685 / 0.771
   * - root pair not split
     - n/a
     - n/a
     - 3.565 / 0.774
   * - slew limit 0.25 ns
     - n/a
     - n/a
     - 3.640 / 0.849
   * - skew aim 0.25 ns, leaves of 20 or 28, cluster spans 150 or 300 um
     - 3.82 to 4.04
     - 0.67 to 0.95
     - 3.570 / 0.761 (300 um)
   * - builder without timing, or clkinv_16 only
     - 3.90 to 4.65
     - 0.67 to 0.83
     - not routed
   * - upper stage moved to the middle of its loads
     - 3.968
     - 0.727
     - not routed
   * - two upper stages moved
     - 3.908
     - 0.630
     - 3.562 / 0.667
   * - two upper stages moved, root pair not split (kept)
     - 3.898
     - 0.572
     - 3.366 / 0.574

The kept variant moves the two stages below the root pair, the lower first, to the middle of
the box of their loads, and no longer splits the root pair. Its margins are 0.026 ns of skew and
0.134 ns of insertion delay, narrower than r14's, because the builder's tree on this placement
has longer wires at every level than r14's had. The ECO's trunk rounds now grow their blockage
by 1 um a side each round and run up to five times: one trunk at (789.6, 980.6) um was still
tapered after three rounds and passed in the fourth.

Global route
------------

The global route of the placed design, before the clock tree, had no overflow on r14's
placement (the tightest area held 92% of what detailed routing can fill) and has 2 edges over
the adjusted capacity on the closing placement of run r18 (93%). The routing stage's global route, after the
tree and its repairs, left 8 gcell edges one track over the adjusted capacity on r14's netlist,
31 (13 after the repairs) on the netlist with the write's room rule, and 10 (8 after the repairs,
1 in the ECO) on the closing netlist of run r18. Every one has free tracks by the router's own
count. The router's tightest area held 103% to 106% of what detailed routing can fill on the
earlier netlists, south of the tag macros at (1228, 580) um, and 100% on the closing one, at the
north mouth of the channel between the tags. The edges lie round the tag macros' ring, at the north
mouth of the channel between the tags, and beside the west pins, where the placer had packed the
603 core pins into the lower 800 um of their 1,385 um range. Attempts on r14's placement:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Variant
     - First route
     - After repair
   * - adjustments 0.3, 0.3, 0.1, 0.1 on met1 to met4 (kept)
     - 8
     - 10
   * - met2 0.25
     - 17
     - 13
   * - met1 and met2 0.25
     - 6
     - 5
   * - met3 and met4 0
     - 11
     - not read
   * - met1 0.5
     - 110
     - not read
   * - routing without timing weights
     - 16
     - not read
   * - trunks without their double-width rule
     - 13
     - not run
   * - core pins spread over their whole range
     - 22
     - 5
   * - 0.15, 0.15, 0.05, 0.05
     - 0
     - 2 (route); setup +0.762 ns, skew 0.475 ns
   * - no adjustment
     - 0 (110% tightest area)
     - not read

None removed the overflow at every route, and the lower adjustments bought it at the first route
only by letting the tightest area fill further past what detailed routing can fill. The
adjustments stay as they were, and the overflow is listed as open. Detailed routing leaves no
marker, and the sign-off routing and DRC checks judge the result.
