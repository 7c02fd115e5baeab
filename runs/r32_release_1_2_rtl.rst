r32: the mended RTL, its cases and its clock tree
=================================================

Run r32 covers the work that took release 1.1 to the RTL of release 1.2. The replay marker of
the ECO replay_age moved from its patches into ``rtl/`` and ``tb/``, so the layout is built again
by the whole flow. On that RTL, eight faults found at the ports (design review RV-1 to RV-8) and
one found by the review of the changed rules (RW-1) were mended, each with a bench case written
from the interface by someone other than the mend's author. The flow was then run on each
netlist until the clock tree met its limits, and the sign-off command's timing and clock groups
were run on the last layout.

Cases on release 1.1's RTL
--------------------------

Each case was run on the RTL of commit 5fe587b, release 1.1's RTL and testbench folded into the
tree, and failed there::

    BENCH FAIL at cycle 89049: conversion after a preload of one line: read of line a105c returned the window data a202272c...
    BENCH FAIL at cycle 237993: maintenance lockout: 22 of 26 preload trials hung
    BENCH FAIL at cycle 239815: conversion with held write responses, window: core 0 read ffc040 not answered within 8 cycles of its acceptance
    BENCH FAIL at cycle 26022: bank age, directed: core 0 write c4741d waited 1032 cycles as the oldest request (cycles 24989 to 26021), bound 172
    BENCH FAIL at cycle 274749: victim clash: core 0  read c77513 waited 276 cycles as the oldest request (cycles 274457 to 274733), bound 174
    FIGURE shared_group_words_per_cycle 3.202
    BENCH FAIL at cycle 16658: cut frame: lead 2, cut after flit 2, nothing behind: ring_out sends c002 in the cycle after the cut frame's last flit 1234, so the gap that ended the cut frame is lost
    BENCH FAIL at cycle 50230: reset header: write header, ring edge 1 after the write, clk_l2 samples the flag 14.45 ns after it: MEM_BASE reads 00000006, expected 00000080, IRQ_ENABLE reads 00000007
    BENCH FAIL at cycle 2416: ring release: node out of reset at flit 2 of frame 2: MEM_BASE reads 00000003, expected 00000080

The window read beside a conversion was later held to the read wait bound of 99 cycles, because
the interface's 8-cycle window figure holds while no command runs. On release 1.1 it still fails,
unanswered for the 1,250 cycles that memory holds the write responses. The ring release case was
run on the RTL with every other mend in: 8 of its 12 trials broke
a rule at ``ring_out``, and 11 register reads came back changed. The restored reset check fails
with ``tests/cases/core_ready_sync_reset.patch`` on the RTL, which gives a port's ready a
synchronous reset, and passes without it.

With the mends, every one of the twelve bench runs passes in a quick build of the simulator, and
the figures that the documents state are unchanged. The new figures::

    FIGURE shared_group_words_per_cycle 4.000
    FIGURE shared_line_words_per_cycle 4.000
    FIGURE shared_dirty_write_words_per_cycle 4.000
    FIGURE clean_write_stream_words_per_cycle 3.9555
    FIGURE clean_write_beside_reads_per_cycle 0.4981
    FIGURE preload_lines_per_cycle 0.3333
    FIGURE write_back_lines_per_cycle 0.3333
    FIGURE worst_wait_cycles 12

The write back figure failed at 0.1966 with the memory's W ready at 50%. The preload's spacing
check, and the thresholds of the two clean-write figures, were not run on a bad input.

Clock tree
----------

The flow's tree stage was tuned on release 1.0's netlist, and the builder's tree changed with
each netlist. The skew and insertion delay below are those of ``make clock-check`` on the routed
layout, and the slack is the ECO stage's own figure on extracted wires.

.. list-table::
   :header-rows: 1

   * - Netlist and flow
     - Insertion delay (ns)
     - Skew (ns)
     - Setup (ns)
   * - Fault 1 mended only
     - 3.178
     - 0.530
     - +1.055
   * - Every mend of RV-1 to RV-6
     - 3.940
     - 0.776
     - +0.024
   * - Same, last root buffer split into two inverters
     - 3.156
     - 0.575
     - +0.337
   * - Ring release mend added
     - 3.656
     - 1.051
     - +0.378
   * - Pairs of single-load inverters within 100 um taken out
     - 3.531
     - 1.146
     - +0.492
   * - Pairs within 200 um taken out
     - 3.148
     - 0.652
     - +0.448
   * - Early SRAM clock pins delayed, their leaf nets on the trunk rule
     - 3.148
     - 0.556
     - +0.448

With every mend in, the builder left one clkbuf_16 at the pin driving a 1.4 mm wire to the tree
above the spine, and the root swap, which takes buffers in pairs, swapped none. The last root
buffer of an odd chain is now split into two inverters, the second halfway to its load. With the
ring release mend the builder put four single-load inverters in a row at the centre on the way
to the west half, whose 2,832 registers came out up to 0.45 ns after the rest. Pairs of such
inverters within 200 um in the five levels below the root are now taken out. Taking out every
single-load pair in the tree instead left 1.3 ns of hold slack missing after the tree, and taking
out only the top pairs before the upper stages were moved pulled the root pair away from the
pin's column. Two data macros then took the clock 0.65 ns before the latest register, and the ECO
stage now puts a clkbuf_1 before an SRAM clock pin that arrives more than 0.55 ns before it.
The leaf nets of those two pins then drive a buffer and became trunks off the trunk rule, and
they now take the rule.

The sign-off command's timing and clock groups on the last layout, with 8 cores::

    PASS  parasitics   3 of 3 items passed, 207 s
    PASS  electrical   19 of 19 items passed, 207 s
    PASS  slack        45 of 45 items passed, 207 s
    PASS  routing      6 of 6 items passed, 309 s
    PASS  clocks       16 of 16 items passed, 422 s
    figures: wire_length_um=6.9929e+06 period_ns=12.8 setup_slack_ns=0.52622 hold_slack_ns=0.10081

What was not done here: the whole sign-off, which run r34 made, and a run of the models after the
ring release mend, which does not touch the pipeline that they model.
