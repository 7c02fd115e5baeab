r38: the mended RTL of release 1.3, its cases and its clock tree
=================================================================

Run r38 covers the work that took release 1.2 to the RTL of release 1.3. Three faults found at
the ports of release 1.2 (design review RX-1 to RX-3) and two findings of the review of release
1.2's rules (RW-3 and RW-4) were mended in HB's allocation and bank rules, each fault with a bench
case written from the interface and the specification by someone other than the mend's author.
The flow was then run on the new netlist until the clock tree met its limits, and the sign-off
command's timing and clock groups were run on that layout.

The mends
---------

All of them are in ``rtl/l2c_hb_resolve.sv``:

- With one free fill or writeback entry, exactly one lane may take it: the lane that may
  allocate when the other may not, and otherwise the older request. Before, two lanes that both
  could not allocate, because another agent headed the allocation queue, both took the last
  entry through an uncached access or a maintenance write back (RX-1).
- Only an agent that waits in the allocation queue can be behind another. The stored order of an
  agent that had left the queue made core 0 ask for banks at age zero whenever core 1 waited
  alone (RX-2).
- A miss that may allocate and holds for its dirty victim's banks keeps its right to allocate
  while it holds (RX-3, RW-4).
- A lane that is granted its banks and leaves HB without using them starts its bank age from
  zero (RW-3).

Cases on release 1.2's RTL
--------------------------

Each case was run on the testbench of this release with ``rtl/l2c_hb_resolve.sv`` of release 1.2
(commit c8a9223), built with the simulator's error limit raised so that the RTL's own assertion
"two writebacks share one free entry" does not end the run first, and failed there::

    BENCH FAIL at cycle 3599: shared entry: writes, 30 cycles after the preload: 7 uncached writes answered with 6 writeback entries, none sent to memory
    BENCH FAIL at cycle 3643: shared entry: writes, 30 cycles after the preload: core 1 write of 5e921 sent to memory 0 times
    BENCH FAIL at cycle 3661: shared entry: writes, 30 cycles after the preload: line 5e921 reads b36455779a03b67551dfc143ed41e438 after core 1 wrote 265860087b388d4a3c49f95ecee3998f
    BENCH FAIL: 15 errors
    BENCH FAIL at cycle 5138: held order: trial 0, 0 cycles into the DMA reads: core 1 miss of 6a381 fetched at cycle 5113 before core 0 miss of 6a380 at cycle 5126, both accepted at cycle 5104
    BENCH FAIL: 28 errors
    BENCH FAIL at cycle 2973: stale order: core 0's hit answered 12 cycles after its acceptance, bound 10 (trial 0, 2 cycles after the first DMA beat, DMA line 0, core 1 waiting for an entry)
    BENCH FAIL at cycle 4227: stale order: core 0's hit answered 21 cycles after its acceptance, bound 10 (trial 3, 11 cycles after the first DMA beat, DMA line 6, core 1 waiting for an entry)
    BENCH FAIL: 5 errors

``shared_entry`` (``maint`` run) has three trials of two uncached writes and three of two
uncached reads. It also failed in builds with 4 and 2 entries. ``held_order`` (``collide`` run)
fetched the younger miss first in 28 of 32 trials, and in the other four core 0's victim read
was granted at once, so those four do not reach the fault. ``stale_order`` (``aging`` run) failed
in 5 of 8 trials, and in the other three core 0's hit fell between DMA bursts.

Weaknesses of the cases, listed as found: on release 1.2 the two uncached reads lose no data,
because core 1's read waits for core 0's fill and then fetches its own line, so the read trials
catch only the extra wait, judged against 200 cycles, which the documents do not state as a
bound. No case was found for RW-3: a trial bench of write back steps sent back while memory held
AW, beside DMA reads and core traffic on one bank group, took the DMA's bank wait to 4 cycles at
most on release 1.2's RTL (3 on this release), so nothing broke the stated bound at the ports.

With the mends, every one of the twelve bench runs passes in a quick build of the simulator.
Every figure that the documents state is unchanged except the worst wait of the aging run::

    FIGURE worst_wait_cycles 13
    wait: DMA read beats at most 4 cycles apart beside fills (bank wait bound 4)

The worst wait was 14 in run r37 and 12 with the mends before the stale order case joined the
aging run. The DMA's beats beside preload fills came 5 cycles apart on release 1.2 and 4 now,
against 1 alone, so its bank wait beside fills fell from 4 cycles to 3.

Clock tree
----------

On the new netlist (39,311 cells against 38,940) the flow of release 1.2 left the tree over both
limits. The builder's own report already gave a tree of 3.51 to 3.93 ns with 417 ps of skew,
against 3.12 to 3.45 ns and 333 ps on release 1.2's netlist. Skew and insertion delay below are
those of ``make clock-check`` on the routed layout, and the slack is the ECO stage's own figure
on extracted wires.

.. list-table::
   :header-rows: 1

   * - Flow
     - Insertion delay (ns)
     - Skew (ns)
     - Setup (ns)
   * - Release 1.2's flow
     - 3.753
     - 0.641
     - +0.828
   * - Upper stage kept off the tag macro, second root inverter halfway to it
     - 3.615
     - 0.660
     - +0.776
   * - Delay pairs taken out above the latest registers, estimated wires
     - 3.610
     - 0.656
     - not read
   * - Same, with every branch's slow stages upsized and split
     - 3.613
     - 0.729
     - not read
   * - Delay pairs taken out on extracted wires in the ECO stage
     - 3.692
     - 0.737
     - +0.915
   * - The tool's own tree repair on the routed tree, judged by skew
     - 3.846
     - 0.800
     - +0.598
   * - Buffer distance of 300 um
     - 3.942
     - 0.699
     - +0.823
   * - Slew aim of 0.20 ns in place of 0.25 ns, release 1.2's flow otherwise
     - 3.162
     - 0.504
     - +0.727

Skew aims of 0.25 and 0.30 ns gave the builder the same tree as 0.35, and 0.40 and 0.45 ns gave
it 678 and 637 ps of skew before routing. Leaves of 16 registers gave 565 ps before routing. The
builder's tree at a slew aim of 0.20 ns came out at 2.89 to 3.14 ns with 258 ps of skew, with
shorter stages and fewer delay pairs, and on it the two changes to the upper stages did nothing,
so only the slew aim was kept. The leaf slew that sign-off holds to 150 ps at the typical corner
has more margin at the sharper aim.

The sign-off command's timing and clock groups on that layout, with 6 jobs::

    PASS  electrical   19 of 19 items passed, 198 s
    PASS  parasitics   3 of 3 items passed, 198 s
    PASS  slack        45 of 45 items passed, 198 s
    PASS  clocks       16 of 16 items passed, 389 s
    figures: period_ns=12.8 setup_slack_ns=0.8268 hold_slack_ns=0.076707

What was not done here: the whole sign-off, which run r39 made, and a run of the models, which
were not changed. The protocol model keeps each waiting core's place in the allocation queue but
has no miss held for its banks and no bank ages, and the pipeline model leaves the allocation
queue out.
