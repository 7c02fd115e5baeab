r22: latest clock branches mended in the ECO stage
==================================================

Release 1.0 keeps 0.030 ns of margin to the specification's 3.5 ns of ``clk_l2`` insertion delay
(CL-7), and the ECO aims at 3.40 ns. The clock check of the release layout on extracted wires
gives 3.470 ns at ``u_cache.g_lane[0].u_lane.kept_tags[25]``, and 419 flops later than 3.38 ns.
Grouped by the cells above them, 23 of the 24 late groups sit behind a local clock gate
(``sdlclkp_4``) and its leaf buffer (``clkbuf_16``), and one behind a leaf inverter of size 8.
On the worst path the gate takes 0.33 ns and its leaf buffer 0.28 ns, and two tree inverters of
size 8 above it drive 0.15 and 0.11 pF with edges of 0.29 and 0.21 ns.

``scripts/clock_mends.tcl`` lists the mends from the release layout's arrivals, taken as the clock
check takes them, for every flop later than 3.38 ns, and the ECO stage applies them before the
marker cells. Four rules were tried, each an ECO stage run on the release database with the
check of the result on its extracted wires (trials in a scratch folder, 4 threads):

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 12 28

   * - Rule
     - Insertion delay (ns)
     - Skew (ns)
     - Setup (ns)
     - Result
   * - No mend (marker cells only; insertion delay and skew of the release layout)
     - 3.470
     - 0.463
     - +0.463
     - latest behind lane 0's kept tag gates
   * - 1: every late leaf buffer behind a gate taken out; inverters of size 8 with an edge over
       0.20 ns upsized (2)
     - 3.417
     - 0.396
     - -0.026
     - rejected: the two inverters also clock banks 6 and 7, whose data inputs then fail setup
   * - 2: a gate drives up to 8 flops itself, a larger group is split between the gate and a copy
       (18 and 20); no inverter upsized
     - 3.417
     - 0.397
     - +0.459
     - latest still behind lane 0's kept tag gates, whose tree above is slow
   * - 3: as 2, and every inverter of size 8 on a late path that clocks no SRAM upsized (8)
     - 3.444
     - 0.418
     - +0.121
     - worse: 5 of the 8 were leaf inverters, whose larger input delayed every other leaf of
       their parents
   * - 4: as 3, leaf inverters left alone (3 upsized)
     - 3.412
     - 0.390
     - +0.462
     - kept

Setup is the router's worst slack on its own extraction at the end of the stage. With rule 4 the
stage takes out 38 leaf buffers, copies 20 gates, upsizes ``clkbuf_10_0_0``, ``clkbuf_11_0_0``
and ``clkbuf_12_0__f``, and routes the trunk nets that changed on met3 and met4; three rounds of
the trunk check and routing leave no trunk net off the rule (4, 1, then 0 nets). The latest flops
are now ``u_cache.u_wb.stage_data[39]`` and ``u_cache.u_fill.way[0]`` at 3.412 ns. The second sits
behind a leaf inverter of size 8 under ``clkbuf_12_4__f_clk_l2_split``, which rule 4 leaves alone,
and several gate groups that were just under 3.38 ns in the release moved above 3.40 ns because
their clock leaf took the load of the gate copies.

The target of 3.40 ns is missed by 0.012 ns after these four attempts and stays in
``signoff/pending``. The margin to the specification's 3.5 ns grows from 0.030 to 0.088 ns. What
a rebuilt tree would need: the SRAM clock pins on branches of their own, so that the branches of
the lanes can be made faster without moving the SRAM captures, and local gates placed to drive
their flops without a leaf buffer, with their clock leaves balanced for the gate count.
