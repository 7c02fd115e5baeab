r24: the ECO replay_age on release 1.0's clock tree, recorded
=============================================================

Run r23 failed only the clock-pin slew at the typical corner, which the clock mends of run r22
(rule 4) had broken: a local gate of the largest size (``sdlclkp_4``) that drove up to 8 flops
itself, without its leaf buffer, gave them up to 172.59 ps against 150 ps. Run r24 first tried
three more rules of mends in the ECO stage, each an ECO stage run on the release database in the
working build (8 threads), judged by the clock check on the extraction of its hand-off view and,
for the gates' slew, by a probe that times every clock gate's flops at the typical corner on that
extraction. None met every limit, so the ECO stage now keeps release 1.0's clock tree as it is,
and that layout was judged by a whole run of the sign-off command with ``--record``.

The probe on run r23's layout gave, over its 1,143 clock gates, a slew at a gate's flops of about
42.8 ps + 4.60 ps a flop + 0.469 ps a micron of the net's half perimeter (2.4 ps rms, 23 ps at
worst); the groups over 150 ps held 5 to 8 flops spread over 120 to 196 um.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 12 28

   * - Rule
     - Insertion delay (ns)
     - Skew (ns)
     - Setup (ns)
     - Result
   * - 5: as rule 4, each leaf buffer's flops cut in halves across the longer side until a part
       holds at most 4 flops within 50 um of half perimeter, the gate or a copy of it at each
       part's middle
     - not judged
     - not judged
     - not judged
     - rejected at the stage: 139 gate copies, 847 cells added against the goal of 800
   * - 5a: as 5, parts cut until the estimate above is at most 115 ps (60 copies)
     - 3.620
     - 0.599
     - +0.473
     - rejected: the gates' slew was at most 126.0 ps at the typical corner, but the gates at the
       parts' middles loaded their tree leaf ``clkbuf_leaf_59_clk_l2_split`` with 0.373 pF against
       0.212 pF in the release, and bank 7's gate on the same leaf came 0.15 ns later
   * - 6: as 5a, and each tree leaf above mended gates copied, the copy driving those gates from
       their middle (7 leaves, 795 cells added)
     - 3.766
     - 0.743
     - +0.459
     - rejected: the copies drove up to 29 gates spread over the leaf's whole area, and the latest
       flops moved to ``u_cache.u_plru.g_group[8]``
   * - 7: the 3 inverter upsizes of rule 4 alone, every leaf buffer kept
     - not judged
     - not judged
     - +0.066
     - rejected at the stage on its setup slack, which rule 4 had kept at +0.462
   * - No mend: release 1.0's tree, marker cells only
     - 3.472
     - 0.450
     - +0.463
     - kept

Setup is the router's worst slack on its own extraction at the end of the stage. The ECO's target
of 3.40 ns stays missed after these seven rules and stays in ``signoff/pending`` with its cause;
the ECO layout keeps release 1.0's insertion delay, 3.472 ns against 3.470 ns, still set by lane 0's
kept tag flops behind their local gates and leaf buffers. The four scan flags of the marker hang
on the leaf ``clknet_leaf_43_clk_l2``. What a rebuilt tree would need is unchanged from run r22:
the SRAM clock pins on branches of their own, and local gates placed among their flops to drive
them without a leaf buffer, on leaves balanced for the gate count.

The ECO stage of this run adds the 108 marker and joining cells, and the repairs bring the cells
added to 680; none is removed. Its router figures at the end of the stage are +0.463 ns of setup
and +0.103 ns of hold, no antenna violation, no router marker, and no trunk net off the rule.

While the own checks ran, ``make eco-replay-gap-fails`` once reported that its bench was not
built from the release RTL, though the build's list of sources named it. The rule searched that
list with ``grep -q``, which stops reading at the first match; under the makefile's pipefail the
writer's broken pipe then failed the rule at random. The rule now reads the whole list. Run again,
it failed the release RTL as it must, 4 cycles over its reference on both cores.

The sign-off run
----------------

The whole run is ``signoff run signoff/l2c_replay_age.toml --record`` on the ECO layout of the
kept tree, in the working build that held the release 1.0 database of run r20, with both patches
in the patched copy. It took 86 minutes, 81 of them the DRC deck. The working build lies outside
the project's home, so the lock check had nothing to compare; ``make check`` compares it. The
command's verdict and main lines::

    PASS  bench        16 of 16 items passed, 236 s
    PASS  equiv        6 of 6 items passed, 272 s
    PASS  slack        45 of 45 items passed, 665 s
    PASS  frozen       4 of 4 items passed, 781 s
    PASS  rtl          6 of 6 items passed, 796 s
    PASS  mutants      2 of 2 items passed, 978 s
            note: survivor 25 (all): ...l2c_dma_slave.sv:355: u_dma_slave.queue_write[0] inverted ...
            note: survivor 95 (control): ...l2c_fill_buffer.sv:193: 'clear_set[lane] == line[index][7:0]' stuck at 1 ...
    PASS  clocks       16 of 16 items passed, 1222 s
    PASS  lvs          11 of 11 items passed, 3217 s
    PASS  drc          3 of 3 items passed, 4883 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l2c_replay_age: 29 passed; not applicable: lock, rebuilt, levels, faults, record

    slew/func/tt_025C_1v80   137.93 ps (at most 150), u_cache.u_resolve.returning[0]$_DFF_PN0_/CLK
    setup/func/ss_100C_1v60  0.4509 ns, u_cache.u_fill.state[6] to bank 3's din0[22]
    hold/func/ff_n40C_1v95   0.093482 ns, core1_req_be[6] to u_cache.u_port1.in_be[6]
    cells_added 679 (at most 800), cells_removed 0 (at most 40), cells_resized 1129
    frozen ports, pins, pin_order, outline: 0 changes each
    mutants 29 of 30, control 19 of 20; coverage 99.524% of lines, 98.459% of branches

The record renews the configuration's rows of ``runs/signoff.csv``. The ECO stage's own count of
cells added is 680; the command counts 679 against release 1.0's DEF. The worst clock-pin slew at
the typical corner is now at one of the marker's flags, on the release tree's leaf that it joined.

The own checks of the ECO layout, one by one in the same build (``make eco-checks`` runs them in
``make signoff``):

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Check
     - Result
   * - Trunk rule (``make trunk-check`` on the ECO DEF)
     - 0 of 1,280 trunk nets off the rule
   * - Skew and insertion delay (``make clock-check``), slow corner
     - 0.450 ns and 3.472 ns, pass against 0.6 and 3.5 ns
   * - The ECO's own insertion delay target of 3.40 ns
     - fails at 3.472 ns, listed in ``signoff/pending``
   * - Scan shift through every chain of the ECO netlist
     - 9 of 9 chains, 8,208 scan flops
   * - No control output unknown after reset, patched RTL
     - pass
   * - Bench workload on the ECO netlist
     - 8.000 words per cycle
   * - View checks of the ECO views (GDS, LEF against release 1.0's outline,
       pins and keep-out, netlist, SPEF, Liberty on every port at each corner)
     - pass
   * - Equivalence of the ECO's hand-off netlist with the patched RTL,
       registers paired
     - equivalent
   * - Replay gap case on the release RTL (``make eco-replay-gap-fails``)
     - fails, 4 cycles over its reference on both cores, as it must
   * - Static IR drop map, from the command's drop analysis
     - 0.475% on VDD and 0.480% on VSS, limit 3%

The pictures are ``final_r24.png`` and ``clock_r24.png``.
