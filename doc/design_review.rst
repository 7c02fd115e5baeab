==========================
Kinabalu-L2C design review
==========================

The plan was reviewed against the requirements before design work started, by
working concrete cases through it and recomputing its budgets. A second reading
of the plan found five more cases, which are now rules of the specification.
The Murphi models add their own findings. Each row gives the failing case, its
severity, the fix in the design (or the reason for none) and what covers it.
Where a case has no test yet, the last column says so.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Core 0 write-hits a clean line in set 0x23 in HB while core 1's lookup of
       set 0x23 in TR holds tag data read before the dirty-set write, so core 1
       evicts the line as clean and the write is lost. Two misses on one line a
       cycle apart allocate it in two ways.
     - high
     - Every set-changing HB decision stays in a pending register until its tag
       write is done, and a lane in HB whose set matches is replayed from TA.
     - Pipeline model. Run ``collide``: a write hit on a clean line against a
       miss in its set at offsets -2 to 2, the same line from both cores at
       offsets -2 to 2, and a preload and a core miss on one line 0 to 2
       cycles apart. No write may be lost and each line is filled once.
   * - DR-2
     - Core 0 misses on a cacheable line and then issues a window access, which
       returns first, so the core takes its data as the miss's data.
     - high
     - Lanes are fixed to ports, a request takes banks only after every earlier
       request of its port, a miss squashes every younger request of its port,
       and a window access leaves Q only when its port has nothing in TA to HB
       and no parked miss.
     - Run ``basic``: a miss then a window access, and a hit held behind a hit
       under bank contention, with the per-port order check of every run.
   * - DR-3
     - A lookup parks on a fill entry in the cycle in which that entry sends its
       wake-ups and frees itself, so it is never replayed and the port hangs.
     - high
     - HB compares the park target with entries retiring that cycle or already
       free, and replays such a lane at once.
     - Protocol and pipeline models (deadlock). Run ``collide``: a secondary
       miss at every offset 0 to 23 from the primary, with one fill and no
       hang.
   * - DR-4
     - A dirty line in way 0 is hidden when ``RAM_WAYS`` goes from 0 to 1, so a
       core read fetches the stale copy from memory. A fill allocated just
       before the write lands in what has become RAM.
     - high
     - A converting way leaves victim choice at once but stays in the hit
       compare until the walk has cleaned its entry in that set. The walk starts
       after fills into converting ways retire. RAM ways' tags are kept invalid.
     - Run ``convert``: dirty lines in every way of 64 sets, then
       ``RAM_WAYS`` from 0 to 2 while both cores stream with fills in flight,
       and the memory-image check at the end.
   * - DR-5
     - An upset on the dirty bit of a dirty line makes it look clean, an upset on
       valid hides it, and an upset on the tag of a dirty victim writes the line
       to the wrong address.
     - high
     - Parity is checked on every entry read, whatever valid says. A bad entry
       is never written back. It is invalidated and logged, raises
       ``core_irq`` and errors the access.
     - Run ``parity``: upsets through the tag macro model on the dirty, valid,
       lock, tag and parity bits of a loaded line and on the valid bit of a
       free entry, with no writeback of the line or of the tag-flipped line.
   * - DR-6
     - ``rst_ring_n`` asserts while the register file samples a held ring
       request, and a mixed word writes ``L2_MODE``. The same happens to held
       read data with ``rst_l2_n``.
     - high
     - The held request and response registers have no reset and load only
       while the handshake is idle. Only the flags are reset. Each minimum reset
       length covers a full handshake round trip.
     - Run ``reset``: each reset alone and both together, at the minimum
       length, asserted in every ``clk_ring`` cycle of a ``MAINT_START``
       write. The register afterwards holds the old or the new value, never a
       mix.
   * - DR-7
     - A maintenance command or mode write in the first 256 cycles after
       ``rst_l2_n`` reads tag rows that are not yet cleared and writes back
       garbage.
     - high
     - Commands wait until the tag clear has ended.
     - Run ``maint``: a command and a mode write in the first cycles after
       ``rst_l2_n``.
   * - DR-8
     - Both cores streaming writes to clean lines need two lookups and two tag
       writes per cycle from two tag ports and reach only four words per cycle.
     - medium
     - The dirty bit stays in the tag entry, as the entry format requires, and
       the limit of four words per cycle is stated. Tag writes are shared
       equally between the lanes, and a lane with a write waiting to issue
       leaves port 0 to a queued tag write so that the limit is reached.
     - Run ``workload``: figures ``clean_write_words_per_cycle`` and
       ``dirty_write_words_per_cycle``.
   * - DR-9
     - With the tag macros' read ports tied off, one lookup per cycle caps
       throughput at four words per cycle.
     - high
     - Both ports of both tag macros are used, with ``clk1`` on the tree. T1 is
       mirrored so the port-1 edges face each other.
     - Run ``workload``: figure ``bank_words_per_cycle``. The floorplan check
       of the placed design.
   * - DR-10
     - With both data rows inside the keep-out's lower edge, the spine beside
       the tags is 495 um, about 728 met3 tracks for about 784 signals crossing
       the middle.
     - high
     - D4 to D6 are flush with the north edge and only D7 stands below the
       keep-out, so the spine over the tags is about 1,320 um. The ring node
       moves into the north gap.
     - Global route of the first placement with no overflow, with its
       congestion map.
   * - DR-11
     - Up to 3.9 ns of insertion delay taken from each output budget leaves
       too little for the output paths.
     - medium
     - The budgets count from the mean clock arrival, so insertion does not
       come out of them. Port paths start or end at a register beside the pin,
       and port registers lie within sign-off's window around the mean
       arrival.
     - Sign-off timing and clock checks in ``func``.
   * - DR-12
     - The SRAM late derate of 1.166 leaves out the 5% variation.
     - medium
     - The SRAM views carry 1.224 late and 0.855 early.
     - Constraints as read by sign-off, and the TR, DR and HB setup figures in
       the run records.
   * - DR-13
     - Met5 straps above the keep-out's lower edge cannot be fed at their east
       end, which triples their drop at the same width.
     - medium
     - Those straps are fed from the west and tied through met4 in the D6 to D7
       gap to the straps below, which are fed at both ends.
     - Sign-off static drop check with the real feed points (0.47% on each
       rail in run r14), and the drop map of run r14, whose worst tile is at
       bank 6 north of the keep-out's edge.

Second reading
==============

Each of these cases holds for the plan as written. The fix is a rule of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A set walk of write back and invalidate reads a set while a fill for a
       line of the range in that set is in flight, so the line is valid after
       the command reports done. A command reports done before its writebacks
       have reached memory.
     - high
     - A set walk waits at each set until every fill and writeback entry of
       that set has retired. An address walk parks like any lookup. A command
       reports done only after all of its writebacks have their B responses.
     - Protocol model. Run ``maint``: a set walk under traffic in the same
       sets, with every dirty line in memory and no B outstanding when
       ``MAINT_BUSY`` falls, write back and invalidate over a 1,025-line set
       walk, and address walks parked on a line in the writeback buffer and on
       a line in the fill buffer.
   * - SR-2
     - A fill that receives ``RRESP`` SLVERR installs the bad data as a valid
       line, and the requests parked on it are answered with that data.
     - high
     - An R error leaves the tag invalid and writes no bank. The missing request
       and every request parked on the entry get ``corek_rsp_error``. A B error
       loses the line. Both are logged and raise the interrupt.
     - Run ``memerr``: requests of both cores waiting for a failed fill, a
       write miss with a failed fill, and writeback errors by maintenance and
       by eviction.
   * - SR-3
     - Both lanes take set-changing decisions on one set in the same cycle.
       Each matches the other's decision, both replay, and they can repeat this
       forever.
     - high
     - The older request's decision stands (lane 0 on equal age) and only the
       other lane replays.
     - Pipeline model. Run ``collide``: both cores set dirty in one set in one
       cycle, and different lines of one set both missing at offsets -2 to
       2.
   * - SR-4
     - In a set with one eligible way, each core's miss evicts the line just
       filled for the other core before it is used, and neither core ever hits.
     - high
     - A freshly filled way stays out of victim choice until the request that
       fetched it has taken its banks or has been answered with an error. A
       lookup with no eligible way replays until one becomes eligible.
     - Protocol model. Run ``collide``: eight misses on one set from both
       cores.
   * - SR-5
     - ``RAM_WAYS`` is lowered while a DMA burst to the leaving way is in
       progress, so a fill allocated into the way is overwritten by the DMA's
       remaining beats.
     - high
     - Window accesses to the leaving way are refused from the cycle the
       command is taken, and the way joins victim choice only after every
       admitted core and DMA window access to it has finished.
     - Run ``convert``: ``RAM_WAYS`` from 2 to 1 with DMA bursts and window
       accesses to the leaving way in flight, a way leaving RAM while two
       256-beat DMA writes to it still run and both cores miss on every set,
       and back to 0 with DMA bursts running.

Model findings
==============

Each model fails without the fix and passes with it, and its counterexample is
the failing case. MC-1 to MC-4 come from the protocol model and MC-5 to MC-8
from the pipeline model.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MC-1
     - Core 1's fill of Y lands in the only unlocked way and is marked as
       fresh. A maintenance invalidate of Y clears the entry before core 1
       replays, so core 1 misses again, its own mark excludes the only usable
       way, and both cores hang.
     - high
     - The fresh-fill mark belongs to the tag entry, and every tag write that
       invalidates a way clears it.
     - Protocol model. Run ``collide``: case MC-1, in which an invalidate
       parked on core 1's fill clears the fresh line before core 1 replays, in
       all 8 release offsets, so core 1 misses again, fetches the line a second
       time and is answered. The run fails if no offset does this. With the
       clear taken out (a deliberate test bug kept in the test cases), core 1
       hangs in the first offset.
   * - MC-2
     - With one unlocked way in a set, core 0 waits for a way while core 1's
       newer misses take it each time it frees up, so core 0 waits without
       bound.
     - high
     - Allocation is granted in age order. While an older lookup waits to
       allocate, a younger miss waits too.
     - Protocol model. Run ``collide``: case MC-2.
   * - MC-3
     - A write back by set waits at a set for its fill and writeback entries,
       while the two cores keep allocating new entries in that set, so the
       command never completes.
     - medium
     - While a set walk waits at a set, misses in that set that need a new
       entry wait too. The walk waits only for the entries present when it
       arrived.
     - Protocol model. Run ``collide``: case MC-3.
   * - MC-4
     - Maintenance writes back line X, which stays valid. Core 0 write-hits X,
       and an eviction of X starts a second writeback with another ID, so
       memory can take the stale write last.
     - high
     - Every lookup whose line matches a writeback entry parks, hit or miss.
     - Protocol model. Run ``collide``: case MC-4.
   * - MC-5
     - Core 1's read of X is in TA in the cycle in which the tag write of X's
       fill is presented on the other port of the same row. The macro returns
       the old entry, the write is no longer current when the lane reaches TR,
       and the fill entry has retired, so core 1 allocates a second copy of X.
     - high
     - A tag write is forwarded into the lane in TR and into the lane whose TA
       read falls in the same cycle (the write is carried one more cycle).
     - Pipeline model. Run ``collide``: a secondary miss at every offset 0 to
       23 from the primary, with one fill.
   * - MC-6
     - Core 0 reads X twice back to back while core 1's fill of X is out. The
       older request replays because the fill retires in its HB cycle, and the
       younger one, which saw the fill's tag write, hits and is answered
       first.
     - high
     - Every replay from HB, not only a miss, squashes the younger requests of
       its port in TA and TR back to Q, in order.
     - Pipeline model. Run ``collide``: case MC-6.
   * - MC-7
     - Core 0's read of A loses a bank cycle in HB while core 1's younger write
       sets dirty on A's set. Core 0 replays, and on each later pass another
       younger decision of core 1 on that set is pending, so core 0 yields
       again and again while core 1 is answered each time.
     - high
     - A set-changing decision is not taken while the other lane holds an
       older request of the same set in TA, TR or HB. The oldest request of a
       port that hits then answers within the bounds of *Kinabalu-L2C
       interface* (207 cycles for a read, 205 for a write).
     - Pipeline model. Run ``workload``: core 0 read hits against core 1
       writes to clean lines, which must keep answering core 0. Run
       ``collide``: case MC-7, which passes on seeds 1 to 30 with the
       oldest request answered within 16 cycles. It had held that request
       for 240 to 275 cycles, because a request's age did not count its TR
       cycle once it reached HB, so two requests accepted together each
       looked older than the other and replayed each other until both ages
       saturated.
   * - MC-8
     - Both cache ways of a set are locked. Core 0's read of C allocates an
       uncached fill in HB while core 1's read of C is in TR. The uncached fill
       writes no tag and the TR compare ran before it existed, so core 1
       allocates a second fill of C. With writes, two partial writebacks of
       one line go out under different IDs and can reach memory in either
       order.
     - high
     - HB also compares its line with the fill and writeback entries allocated
       in the previous cycle and replays on a match.
     - Pipeline model. Run ``collide``: case MC-8, in which two uncached
       reads of one line at offsets 0 to 6 give exactly two ARs, and two
       uncached writes give exactly two AWs, never merged, each with its own
       byte enables in the order of the responses, with memory holding both.

Changes after the review
========================

Changes to the architecture made after the review are listed here with the case
that called for them. Their own review, by a reader who had no part in them and
read only the requirements and the specification, follows in the CR rows below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CH-1
     - Both cores stream full-line writes to clean lines that hit. Every write
       needs a lookup and a dirty-set tag write, tag writes wait for port 0
       behind the lookups, and the two cores reach 1.6 words per cycle.
     - medium
     - A lane that has a write to issue leaves port 0 to a waiting tag write,
       and core writes are held out of TA while more than three tag writes are
       staged or queued. Clean-line writes reach 4.0 words per cycle, as the
       plan expects for two tag ports.
     - Run ``workload``: figure ``clean_write_words_per_cycle`` (4.0, the
       bench fails below 3.5) and the core 0 read hits against core 1 clean
       writes.
   * - CH-2
     - The HB decision drove the line, strobes, data and state of the
       writeback buffer's entries directly, 22 logic levels and long wires,
       and global route missed setup by 1.03 ns.
     - medium
     - The HB decision claims an entry through small stage registers and the
       entry loads one cycle later. An uncached partial-line write reaches the
       memory master one cycle later; nothing else changes at the ports.
     - Every run of the testbench; run r05 (global route +0.035 ns).

The review of CH-1 and CH-2 worked its cases from the specification as it then
stood, which described both changes in a sentence each. Each finding was then
checked against the RTL, the specification was completed from the RTL, and a
case of the ``collide`` run drives each failing case through the ports. A case
was also run once against a copy of the RTL with the guard in question removed,
and failed there (CR-1 and CR-2), so it can see the fault it is written for.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - CR-1
     - A claim staged in HB at cycle *t* enters the entry table only at
       *t* + 2. A lookup of the same line in TR at *t* + 1 (two uncached
       writes of one line, a write hit under a one-line write back, a victim
       fetched again) would miss it and put out a second AW for the line.
     - high
     - None needed in the RTL: the TR compare includes the staged claims, and
       HB replays any lookup whose set matches a decision of the previous
       cycle. The specification now describes the stage and both compares.
     - Run ``collide``: review cases of uncached pairs at offsets 0 to 6,
       victim refetch and one-line write back with B held. The pairs case
       fails at offset 2 with the stage left out of the TR compare.
   * - CR-2
     - A claimed entry not yet loaded would look free, so two claims one cycle
       apart could take one entry, and a write back command could finish
       before its line's AW.
     - medium
     - None needed in the RTL: a claim marks its entry busy at the HB edge,
       lane 0 takes the lowest free entry and lane 1 the highest, a single
       free entry goes to the older lane, and the set walk and the done
       condition count staged claims. Written into the specification.
     - Run ``collide``: double claims at -2 to +2 cycles and a single free
       entry with B held; these fail 22 and 6 times on a copy with the entry
       busy only from the stage edge.
   * - CR-3
     - The rule that holds core writes out of TA was not written down, and a
       queue of four entries could not hold the writes of one busy cycle. The
       wait bound of the oldest request did not cover a write held in Q. A
       write hit that held in HB for tag queue room kept the banks it was
       granted, so a DMA beat beside a burst of fills waited 5 cycles against
       the three of the age rule.
     - medium
     - The specification gives the eight-entry queue, the room of five for a
       lane decision and the hold-out at more than three. A fill writes the
       banks only while seven or fewer writes wait, and a write asks for banks
       only while the queue has room. The specification derives 207 cycles for
       the oldest read and 205 for the oldest write, and the interface states
       them. Open: a younger decision in the cycle or two after a replay of the
       oldest request accounts for 108 of those cycles. Keeping the replayed
       request visible to the age check took placement slack from +0.33 to
       -0.74 ns and was not taken.
     - Every run: the wait check of each port's oldest request. Run
       ``aging``: the wait case, ``FIGURE worst_wait_cycles`` (13), and the DMA
       beat checks, which fail without the write's room rule. Run ``collide``:
       the tag queue case. ``make tag-queue-proof``.
   * - CR-4
     - The specification said the tag-write delay falls on both cores
       equally. The writing core carries all of it.
     - low
     - Sentence corrected: the reading core keeps four words per cycle and
       the writing core gets two.
     - Run ``collide``: mixed rates case, 4.00 and 2.00 words per cycle
       (bounds 3.9 and 1.9).

Closure reading
===============

A reading of the runs, the run records, this table, the interface, the
integration notes, the constraints and the flow after the first whole sign-off
pass found the cases below. Each was then worked at its cause. None of those
still open fails a check of the sign-off command or of the project, so the
pending list of the sign-off configuration is empty, and the README lists them.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - CL-1
     - The interface promised an answer to the oldest request of a port within
       51 cycles under contention, the derivation gave 66, the testbench
       asserted 81, and a write held in Q was not covered.
     - medium
     - See CR-3: the bound is derived for each requester and stated once in
       the interface, and a write now asks for banks only while the tag write
       queue has room. The bounds are hand derivations, with no model or proof.
     - Every run: the wait check. Run ``aging``: the wait case.
   * - CL-2
     - Case MC-1 of the ``collide`` run never reached its race in any of its
       21 offsets.
     - medium
     - None needed in the RTL. The case was reworked (see MC-1), and a copy of
       the RTL without the fix hangs in it.
     - Run ``collide``: case MC-1, 8 of 8 offsets reach the race.
   * - CL-3
     - Three mutants of the sign-off draw survived: 15 (port 1 counts a
       writeback read of its lane as its own answer, one cycle late), 25 (an
       empty DMA queue entry inverted) and 96 (fill entry 5 releases the fresh
       way on a clear of that way in another set).
     - low
     - None in the RTL. 15 is caught. 25 is proved equal at the ports.
       In run r18's new draw 96 returned as control survivor 95, beside
       control survivor 90, which holds the fill's bank age at 0. A lane 0
       clear of another set reaches entry 5 only while the fill is released
       as the walk's first read goes out, and the walk reaches the set first
       only at some memory latencies, so the fresh-way trials now also run
       with the walk on lane 0 at sixteen latencies. A fill without age is
       starved only while a requester that has waited wants its banks in
       every cycle, which two hit streams and a fixed DMA burst on its bank
       group do, so a new case times preload fills there against the fill's
       bank wait bound (347 cycles with the fault, 9 without). Both are
       caught in run r20.
     - Run ``maint``: answer latency on both ports beside a writeback walk
       (15), fresh fills against a preload walk's clears on either lane
       (95, 96). Run ``aging``: the fill wait case (90).
       ``make dma-queue-equiv`` and ``make dma-queue-equiv-fails`` (25).
   * - CL-4
     - The tag write queue proof assumes that lanes push only with room, and
       that was read from the RTL, not checked.
     - low
     - Assertions on every push, in the project's own build of the
       testbench. Sign-off's builds of the bench cannot see internal signals,
       so its runs do not check them. The rule that nothing is pushed during
       the tag clear is not asserted.
     - ``make bench``: every run. It failed at cycle 222,320 of ``collide`` on
       a copy of the RTL without the lane's room check.
   * - CL-5
     - A gate-level run of the testbench in Verilator with the kit's cell
       models stopped at the first ring read after reset.
     - low
     - None needed in the RTL. Verilator compiles the kit's flip-flop
       primitives into blocking, level-sensitive code, so flops of one clock
       can pass a value through several stages at one edge; a unit delay does
       not change this. The same netlist passes every run with edge-triggered
       flop models, in the four-state simulator with the kit's models, and in
       sign-off's gate-level runs. *Kinabalu-L2C integration notes* say so.
     - Sign-off's ``gatesim`` check.
   * - CL-6
     - Global route of the routing stage left a few gcell edges one track over
       the router's adjusted capacity in runs r14 and r15, not checked against
       the real capacity.
     - low
     - Open. See runs r17 and r18. The global route of the placed design,
       before the clock tree, had no overflow on r14's placement and has 2
       edges over on the closing one. After the tree and its repairs, 1 to 31
       edges stay one track over the capacity left once 30% of met1 and met2
       is held back for pin access, and the router reports free tracks on
       every one. They lie round the tag macros' ring, at the mouth of the
       channel between the tags and beside the west pins. Other layer
       adjustments, routing without timing weights and pins spread over their
       whole edge moved them without removing them, and lower adjustments
       removed them at the first route only, with the tightest area over the
       capacity that detailed routing can fill. Detailed routing leaves no
       marker.
     - Runs r17 and r18: router reports and the congestion map.
   * - CL-7
     - Routed skew was 0.493 of 0.6 ns and insertion delay 3.299 of 3.5 ns,
       both resting on a tree-stage estimate that came out 0.09 ns early on the
       branch south of the tags, where a clkinv_16 drove 0.46 pF.
     - medium
     - The ECO stage tunes the latest branches again on extracted wires, which
       fixed that branch (0.418 and 3.224 ns on run r14's route). The write's
       bank request rule of CL-1 changed the placement, and the tree builder
       then put its upper stages off the middle, so the tree stage now moves
       the two stages below the root pair to the middle of their loads.
       The closing layout has 0.463 ns of skew and 3.470 ns of insertion
       delay, margins of 0.137 and 0.030 ns, narrower than run r14's.
     - ``make clock-check`` in run r18; run r17.
   * - CL-8
     - The tag queue ways case of ``collide`` ran on one seed.
     - low
     - The case runs on the run's seed and four seeds derived from it.
       ``collide`` now ends at cycle 342,277 against a watchdog of 400,000.
     - Run ``collide``.
   * - CL-9
     - The miss and writeback bandwidth under streaming misses was not
       measured or stated, so the chip could not size its memory controller.
     - low
     - None needed in the RTL: misses are paced by the cores' one outstanding
       miss each, not by the memory master. The interface derives and states
       the rates.
     - Run ``memerr``: ``FIGURE miss_lines_per_cycle`` and
       ``FIGURE writeback_lines_per_cycle`` against their bounds.
   * - CL-10
     - The specification did not say whether two uncached partial writes to
       one line may merge, and the testbench accepted one or two AWs.
     - low
     - None needed in the RTL, which never merges them. The specification and
       the interface now say so (see MC-8).
     - Run ``collide``: case MC-8.
   * - CL-11
     - Both lanes in HB on one set in one cycle found the same bad entry, and
       both took the parity error: two errored answers, two invalidations and
       two reports for one upset, where the interface gives the error to the
       older request only. The older lane counted as waiting because it was
       still queued for allocation from an earlier miss. ``collide`` failed
       with seeds 9 and 13 (and 11 more of seeds 1 to 20) at gap 8 of the
       fresh-line parity case, and passed with its sign-off seed.
     - medium
     - An older lane in HB that takes a set-changing decision in that cycle
       now holds the younger lane back even while it waits, so the younger
       one replays and finds the entry invalid.
     - Run ``collide``: the fresh-line parity case; seeds 1 to 20 of
       ``collide`` in run r18.
   * - CL-12
     - Run ``aging`` failed with seeds 1 and 3: a hit of core 0 took 26
       cycles against a limit of 10. The line had been fetched twice, so the
       request was a miss. The misses beside group B's DMA reads had evicted
       some of the lines that the next step times as hits.
     - low
     - None in the RTL. The step loads the lines again first, and seeds 1
       to 20 of ``aging`` pass.
     - Run ``aging``: hits against hits and DMA.

Review of the replay marker
===========================

Release 1.1 adds the replay marker to the age rule (see the specification,
"Tag writes and forwarding"). The change was reviewed before its RTL was
written, against the requirements, the specification's sections on the
pipeline, tag writes, age and bank arbitration, and the proposed change alone.
The review worked replays in each of their cycles on either lane, equal ages,
both lanes on one set, fills, writebacks, maintenance walks and conversions in
flight, the tag write queue at its hold-out, a reset of ``clk_l2`` in a replay,
and deadlock between the marker and the existing rules. It recomputed 99 and
97 cycles and found them right. Rows RM-4 to RM-7 are facts that the reviewed
sections did not give, each read from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RM-1
     - R and a write Y of the other port are accepted in the same cycle, so
       they have equal ages. The marker, like TA and TR, counts only a
       strictly older request, so Y can set dirty on R's set while R is back
       in Q, and the bound has no term for Y unless the four requests counted
       include it (otherwise 112 and 110 cycles).
     - medium
     - None in the RTL, since a tie in TA and TR must not hold both lanes.
       The derivation counts the requests of the other port accepted no
       later than R, ties included. The port queue holds four, so there are
       at most four of them.
     - Pipeline model: the wait invariant. Every run: the wait check against
       99 and 97 cycles.
   * - RM-2
     - The specification said that a younger decision can replay the oldest
       request only in the one or two cycles after a replay. A write that
       waits in Q for tag write queue room is out of every stage for up to 15
       cycles.
     - low
     - The specification's age rule and bound are rewritten for the marker,
       which holds the request until it enters TA, however long it waits.
     - Run ``aging``: the replay gap case, with the hold-out.
   * - RM-3
     - Four new flags with asynchronous reset in a routed full-scan layout
       need a reset, a clock, a place on a scan chain and a proof.
     - low
     - The flags take the clock, reset and scan enable of the allocation
       queue flags beside them, and are stitched in front of the first of
       these on its chain. The ECO netlist is proved equal to the patched RTL
       register by register.
     - ``make eco-equiv``. ``make scan-sim`` on the ECO netlist.
   * - RM-4
     - If HB reloaded from TR in a replay cycle, the marker would compare
       the wrong set in the first cycle after the replay.
     - high if so
     - None needed: HB advances only in a cycle in which it neither holds nor
       sends back, so its registers keep the replayed request.
     - Run ``aging``: the replay gap case at the first cycle after a replay,
       which fails on release 1.0.
   * - RM-5
     - If the queue output's age stood still while a request waits, or were
       the bank age, which starts at 0, the marker would not see R as older.
     - high if so
     - None needed: the queue output's age counts from acceptance in every
       cycle, each pipeline stage adds its cycles to it, and the 8 bits
       saturate at 255, above both bounds.
     - Run ``aging``: the replay gap case with the hold-out.
   * - RM-6
     - If the marker cleared when a lane that a tag write holds in TA first
       offers R, one cycle would be uncovered.
     - medium if so
     - None needed: a lane held in TA issues nothing, and the marker clears
       only in the cycle in which R issues.
     - Run ``aging``: the replay gap case.
   * - RM-7
     - If a request could leave the queue output without entering TA, the
       marker would stay on the next request of its port.
     - low
     - None needed: only a parked request is answered without passing TA
       again, and a park does not set the marker.
     - Reading of the RTL only.
   * - RM-8
     - The pipeline model's wait invariant cannot show the marker at the
       model's size: with two ways each line is set dirty once, so a younger
       write in the window only takes the place of another, and the longest
       wait is 19 cycles with the marker and without it.
     - low
     - None in the RTL. The model also checks that the oldest request is never
       replayed by a younger decision, which fails without the marker (MC-9)
       and holds with it. The wait figures rest on the derivation.
     - ``make model``: ``pipeline_wait``. ``make model-counterexamples``:
       MC-9.
   * - RM-9
     - Control mutant 106 of the ECO's draw, ``next_window`` inverted in the
       marker, survives the release testbench: no case reaches a request that
       waits at the queue output after a replay.
     - medium
     - None in the RTL. The patched testbench's replay gap case drives a
       younger write into the second cycle of the window with a write waiting
       there, and catches it.
     - Run ``aging`` of the patched testbench: the replay gap case.
   * - RM-10
     - Whether the replay gap case reaches the window depends on its start
       state. Only the project's own build with its probes fails a run in
       which no younger write lands in the window, so in the sign-off
       command's build a run that missed it would pass unseen.
     - low
     - None in the RTL. The case runs at the end of ``aging``, whose state
       leads it into the window on both lanes (seeds 1, 3, 11 and 21 tried
       with the probes), and ``make eco-replay-gap-fails`` runs it there on
       the release RTL, which must fail.
     - ``make eco-replay-gap-fails``. ``make bench`` of the patched copy, with
       the probes.
   * - RM-11
     - The ECO's clock mends take the leaf buffer out behind 38 late local
       gates, and a gate that drives up to 8 flops itself gives them up to
       172.59 ps of clock-pin slew at the typical corner against 150 ps, on 49
       of 8,208 pins. The layout stage's own checks, at the slow corner's
       0.5 ns, did not show it.
     - medium
     - Closed by taking the mends out. Gates cut into parts of an estimated
       115 ps at most, each at its part's middle, met the slew (126.0 ps at
       most) but loaded their tree leaves until insertion delay and skew broke
       their limits, and leaf copies for them made it worse (run r24). The ECO
       stage keeps release 1.0's tree, and the ECO's insertion delay target
       stays open.
     - Runs r23 and r24: the sign-off command's clocks check, which passes on
       the ECO layout of run r24.
   * - RM-12
     - Control mutant 95 of the ECO's draw, lane 0's set compare of fill
       entry 5 stuck at 1, survives the patched testbench of runs r24,
       r26 and r29, though the release testbench catches it on the release RTL. A
       lane 0 tag clear of the entry's way in any set then frees the entry
       while it holds the fresh way for its request.
     - medium
     - None in the RTL. The release case reached the fault because a
       younger walk step of lane 0 took the freed way in the cycle after core
       1's request was sent back. On the patched RTL the marker, and the age
       rule of TA and TR before it, replay every younger lane 0 decision on
       that set until the request has used its line, so only a lane 0
       decision that is older than the entry's request, in the entry's held
       cycles and after a lane 0 clear of another set, can take the freed
       way. The patched testbench of release 1.1 (runs r24 to r29) held no
       case that builds this order, and scratch trials of lane 0 walks,
       held fills and random seeds did not reach it either. The older
       request case, added to the patched testbench before release 1.1 was
       tagged, builds it. Core 0 parks on a held fill with a read of set S queued behind
       it, and core 1 then misses on S into the one cache way, so core 0's
       read is the older one. Both fills return back to back while an
       invalidate walk runs on lane 0, which core 0 leaves free while it is
       parked, and clears that way in other sets. With
       ``tests/cases/fresh_way_any_set_lane0.patch`` on the patched RTL,
       core 0's read evicts core 1's fresh line before core 1 replays, and
       ``+test=maint +seed=6`` fails 16 of the case's 40 trials, also in a
       build without the probes. Without the patch every trial fetches the
       line once. The sign-off command's mutant run of the ECO's
       configuration then catches 20 of 20 control mutants (runs r30 and r31).
     - Run ``maint`` of the patched testbench: the older request case for
       lane 0, the fresh way trials for lane 1; runs r30 and r31.

Review of the release 1.0 hand-off
==================================

A review of the hand-off of release 1.0 found these faults, which release 1.1
fixes. The views of both releases are written and checked by the same rules.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-1
     - The timing models wrote their clock-to-output arcs without the
       block's derates, and the integration notes asked the chip team to
       multiply them by 1.113 by hand. The release's slow model is up to
       0.85 ns optimistic on its outputs against flat timing with the
       derates.
     - high
     - Every arc is written with the block's late and early derates of
       cells and nets at each corner, and the Liberty check compares the
       output arcs with the derates on. The manual step is gone from the
       notes.
     - ``make liberty-check``. ``make liberty-check-fails``: the arcs of one
       output cut to a tenth.
   * - RF-2
     - The Liberty check compared 60 of the 1,171 ports.
     - medium
     - Every port but the two clocks is compared at each corner, one make
       target for each corner: 1,196 input checks and 1,038 output checks.
     - ``make liberty-check``.
   * - RF-3
     - The abstract gave ``clk_l2`` and ``clk_ring`` ``USE SIGNAL``, so
       chip tools would not treat them as clock pins.
     - medium
     - Both clock pins are ``USE CLOCK``, from the use of their nets, and the
       LEF check fails a clock port of either mode's constraints without it.
     - ``make lef-check``. ``make lef-check-fails``: ``clk_l2`` on
       ``USE SIGNAL``.
   * - RF-4
     - The routing stage's trunk check ended every build log with
       ``Error 1 (ignored)``, because two trunk nets are off the rule
       before the last repairs route them again.
     - low
     - The routing stage reports the count and fails only when the check
       does not finish. The trunk check of the final layout stays the gate.
     - A clean build's log. ``make trunk-check``.

Faults found in release 1.1
===========================

A reading of release 1.1 at its ports found the faults below. Each was traced to
its cause, mended in the RTL, the flow or the testbench, and covered by a case
that fails on release 1.1 and passes on release 1.2. Release 1.2 is a new layout
from the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - A way conversion after a preload, or after a preload over an empty
       range, wrote the converting ways' dirty lines back and then rewrote
       their entries valid, locked and dirty. A read then hit way 0's old
       line and returned window data, and a later conversion wrote that data
       to memory.
     - high
     - The engine's command is set to write back and invalidate when it takes
       a mode command, so no step of a conversion walk carries the code of an
       earlier maintenance command.
     - ``convert`` run, conversion after a preload (``+test=convert_preload``).
   * - RV-2
     - A maintenance step that HB sent back rewound lane 0's port queue and
       squashed core 0's request in TA or TR, and the engine took the lane's
       TA slot again. A preload into the one eligible way, which core 0's own
       miss had just filled, deadlocked, and core 0 stopped for as long as a
       conversion's write backs waited for B responses.
     - high
     - A maintenance step that leaves HB squashes nothing: TR moves into HB as
       if the step had finished, and the port queue rewinds for core requests
       only.
     - ``maint`` run, core 0 beside a command whose steps are sent back
       (``+test=maint_lockout``).
   * - RV-3
     - A miss with a dirty victim that lost the bank grant replayed instead of
       holding, and an older miss gave way to a younger hit on its only
       victim. Both lanes then met on one set every fourth cycle and sent each
       other back until an 8-bit age saturated, for 250 to 1,020 cycles.
     - high
     - A miss that can allocate but is not granted its victim's banks holds in
       HB, as the bank wait derivation assumes. A miss gives way only to an
       older hit of the other lane (rule 6), and a younger write hit loses the
       set by the age rule.
     - ``aging`` run, oldest waits beside misses with dirty victims
       (``+test=bank_age``). ``collide`` run, victim clash in the one cache way
       (``+test=victim_clash``).
   * - RV-4
     - After a frame cut short upstream, the ring node sent its response, or
       a queued frame, in the cycle after the cut frame's last flit. The next
       node read the first flit as the cut frame's third, and the frames after
       it were misframed until a gap.
     - high
     - The node counts the flits of the frame in progress at its output and
       starts a frame, from the queue, the input or its response, only between
       frames. Queued flits keep the mark of a frame's first flit.
     - ``ring`` run, cut frames (``+test=cut_frame``).
   * - RV-5
     - A ring header that reached the node during ``rst_ring_n`` was loaded
       into the held request while the ``clk_l2`` side could still be serving
       it. In 13 of 128 ``clk_l2`` phases a write of ``IRQ_ENABLE`` changed
       ``MEM_BASE`` instead.
     - high
     - The held request's clock gate opens only while the node is out of
       reset, so flits in reset are lost, as the interface states.
     - ``reset`` run, a ring header in reset over ``clk_l2`` phases 0.1 ns
       apart (``+test=reset_header``).
   * - RV-6
     - Two cores streaming hits in one bank group reached 3.2 words per cycle
       against the four stated. The lane that lost the banks held in HB, but
       its port queue rewound and squashed its requests in TA and TR.
     - medium
     - On a hold, TR keeps its request, and a request in TA moves into an
       empty TR or goes back to Q. A tag write to the kept request's set marks
       it stale, and HB replays it like a pending decision.
     - ``workload`` run, two cores on one bank group
       (``+test=shared_group``).
   * - RV-7
     - The keep-out was checked on the placed design only, so the clock tree,
       repair, diode and fill cells and every wire added later were never
       checked against it.
     - medium
     - ``make keepout-check`` counts every component, pin, wire and via of
       the finished layout's DEF against the keep-out and fails on any inside.
       ``make signoff`` runs it.
     - ``make keepout-check``. ``make keepout-check-fails``: one cell and one
       trunk segment inside.
   * - RV-8
     - The testbench's check of quiet outputs in reset skipped the first
       ``clk_l2`` edge of every reset, the edge at which a ready left high
       would let a port take a transfer.
     - medium
     - The check judges every edge that samples ``rst_l2_n`` low, except the
       first edge of the reset at time zero.
     - ``reset`` run. ``tests/cases/core_ready_sync_reset.patch`` (a port's
       ready with a synchronous reset) fails it.

Review of the release 1.2 rules
===============================

The rules that release 1.2 changes were reviewed by a reader who had no part in
them and read only the requirements, the specification and the interface. The
review worked both lanes on one set with holds, stale marks and replays in each
cycle, the kept TR request against tag writes, fills, parity and victim
invalidations, a hold in the cycle a fill retires, a maintenance step kept in TR,
the per-port order with TR kept and TA sent back to Q, deadlock between the age
rule, the victim rule and the bank hold, the tag write queue's room with TR kept,
and the ring node around its own reset. Those cases held but for the four below.
RW-1 and RW-2 were shown at the ports in a scratch bench, and RW-3 and RW-4 were
worked by hand from the specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RW-1
     - A release of ``rst_ring_n`` in the middle of a passing frame restarted
       the node's flit counter, so the next data flit was decoded as a header.
       A data flit of 0x8003 wrote ``MEM_BASE``, and the frames after it left
       shifted by a flit until a gap.
     - high
     - After its reset the node drops input flits until it has seen
       ``ring_in_valid`` low, and a register without reset keeps the valid of
       the cycle before the release, so a frame after an idle input is taken
       at once.
     - ``reset`` run, back-to-back frames across the release at every flit
       position (``+test=ring_release``).
   * - RW-2
     - An address walk step whose set holds a bad entry reports and
       invalidates it and finishes without acting on its own line. A preload
       then leaves its line unloaded with free ways in the set, and a write
       back leaves its dirty line unwritten, with only the parity report as a
       sign.
     - medium
     - None yet. Sending the step back after the parity invalidation would
       let its next pass act on the line. Open in the README.
     - Not covered. Shown in a scratch bench only.
   * - RW-3
     - In release 1.2, while a command ran, a maintenance step that was
       granted the banks and sent back, the core request that then moved from
       TR into HB on the same lane, a DMA beat, the step again and a fill
       could each pass a core request in turn, which then waited 5 cycles for
       its banks against the interface's 4. The count did not allow for the
       step and the core request of one lane as two requesters.
     - medium
     - A lane that is granted its banks and leaves HB without using them
       starts its bank age again from zero, so neither the step nor any other
       requester can pass a waiting request twice. With the step and the core
       request of one lane counted apart, five requesters give the stated 4.
     - No case. Write back steps sent back beside DMA reads and core traffic
       on one bank group kept the DMA's bank wait within 4 cycles on the
       earlier RTL as well, so no trial broke the bound at the ports (run
       r38). The ``aging`` run measures the DMA's wait beside fills.
   * - RW-4
     - In release 1.2, a miss held for its victim's banks could turn away a
       younger miss of the other lane that then joined the waiting queue, and
       in the next cycle the held miss had to queue behind it, so the younger
       miss allocated first. Only latency and order are affected.
     - low
     - A miss that may allocate and holds for its victim's banks keeps its
       right to allocate while it holds, so a miss that begins to wait
       meanwhile lines up behind it. Found again at the ports as RX-3.
     - ``collide`` run (``+test=held_order``).

Faults found in release 1.2
===========================

A reading of release 1.2 at its ports found the faults below. Each was traced to
its cause in HB's allocation and bank rules, mended in the RTL and covered by a
case that fails on release 1.2 and passes on release 1.3. Release 1.3 is a new
layout from the mended RTL, which also carries the fixes of RW-3 and RW-4.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RX-1
     - With way 3 the only cache way, sets 5 and 6 locked, one writeback
       entry free and a preload waiting in the allocation queue, core 0 and
       core 1 write uncached lines in one cycle. Both are answered, but both
       take the one free entry and core 1's write never reaches memory. Two
       uncached reads with one fill entry free share it the same way.
     - high
     - When only one entry is free, exactly one lane may take it: the lane
       that may allocate when the other may not, and otherwise the older
       request. Uncached accesses and maintenance write backs follow the same
       choice as misses.
     - ``maint`` run, both writes and both reads (``+test=shared_entry``).
   * - RX-2
     - After core 1 and core 0 have waited together in the allocation queue,
       every later wait of core 1 alone marked core 0 as behind it, so each
       request of core 0 asked for banks at age zero. A hit of core 0 in the
       bank group of a DMA burst was answered after 16 cycles against 10.
     - high
     - Only an agent that waits in the allocation queue can be behind
       another. The stale order of an agent that has left the queue is
       ignored by every reader.
     - ``aging`` run (``+test=stale_order``).
   * - RX-3
     - A miss held for its dirty victim's banks turned away a younger miss of
       the other core, which joined the allocation queue, and then had to
       queue behind it. The younger line was fetched first in most trials.
     - low
     - As RW-4.
     - ``collide`` run (``+test=held_order``).
