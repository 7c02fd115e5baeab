==========================
Kinabalu-L2C specification
==========================

Kinabalu-L2C is the only level-2 memory of a two-core DSP SoC. Its 16 KB are
held in eight 512x32 data macros and are split into four ways of 4 KB. Ways
from way 0 upwards can be addressable RAM, and the others form a four-way cache
of a 16 MB external space. Two core ports, a DMA slave and an AXI4 memory master
meet at the eight banks through per-bank arbiters. A register ring on its own
clock configures the block. The block is closed flat as one level, ``l2c``, on
sky130hd with a 12.8 ns main clock.

What the block does at its ports and registers is specified in *Kinabalu-L2C
interface*. This document describes how it is built and the budgets that the
implementation must meet. Figures marked as estimates rest on planning
numbers and on the typical-only SRAM views, and the first synthesis and
placement will replace them.

Data organisation
=================

A line is 16 bytes. A cacheable address splits into tag [23:12], set [11:4] and
word [3:2]. The data store is word-interleaved, and bank *b* holds word *b* mod 4 of
every line whose ``set[0]`` equals *b* / 4. Banks 0 to 3 form group A (even sets)
and banks 4 to 7 group B (odd sets). A bank row is ``{way[1:0], set[7:1]}``, so
each 512-word macro holds one word of 128 lines of each of the four ways. A core
line access uses the four banks of one group in one cycle, and two core accesses
to opposite groups proceed in the same cycle. This gives the peak of eight words
per cycle.

The tag store is two 256x32 macros with one read-write port (port 0) and one
read port (port 1). Tag macro 0 holds ways 0 and 1 and tag macro 1 holds ways 2
and 3, at row = set. Way 2m is in bits [15:0] of macro m and way 2m+1 in bits
[31:16], and each half is written through the byte mask. An entry is
``{parity, lock, dirty, valid, tag[11:0]}``, with even parity over all 16 bits.

The replacement state is a three-bit pseudo-LRU tree per set, held in 768
flip-flops. The victim walk prefers an invalid way and skips RAM ways, locked
ways, ways with a fill in flight, ways that are converting, and a way whose fresh
line has not yet been used by the request that fetched it.

``L2_MODE.RAM_WAYS`` (0 to 4) makes ways 0 to ``RAM_WAYS`` - 1 addressable RAM.
The RAM window is the top 16 KB of the space (``addr[23:14]`` all ones), with
way = ``addr[13:12]``. A window address maps to the same bank and row as a
cache line of that way and set. Every tag entry of a RAM way is kept invalid,
because reset clears it and nothing writes it while the way is RAM.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 30 46 12 12

   * - Unit
     - Contents
     - Flops
     - Cells
   * - Core ports and lanes
     - Port queues, two lookup lanes, squash and replay control, response
       registers
     - 2,400
     - 9,000
   * - Tag lookup
     - Tag macro control, tag write queue, forwarding, pending decisions,
       pseudo-LRU state, parity check, tag clear
     - 1,000
     - 6,000
   * - Bank crossbar
     - Per-bank arbiters and age counters, bank address and data muxes, read
       registers, return crossbar
     - 400
     - 6,500
   * - Fill and writeback buffers
     - ``BUFFER_ENTRIES`` entries each, with line address, data, strobes and
       park lists
     - 1,300
     - 6,000
   * - Memory master and DMA slave
     - AXI4 channel registers, burst address generation, DMA bank queue and
       return queue
     - 700
     - 4,500
   * - Control
     - Maintenance engine, way conversion, register file, ring node and the
       ring crossing
     - 600
     - 3,500
   * - Infrastructure
     - Clock gates, reset synchronisers, test logic and repair buffers
     -
     - 1,500
   * - Total
     -
     - 6,400
     - 37,000

The figures are the plan's estimates for ``BUFFER_ENTRIES`` = 4. The first synthesis
replaced them, as *Sizes and budgets* gives.

Pipeline
========

All logic runs on ``clk_l2`` except the ring node. The stage names are fixed,
because the verification and timing records use them.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - Work
   * - Q
     - 0
     - The port queue accepts the request.
   * - TA
     - 1
     - Tag port arbitration. The tag macro address and chip select are
       driven.
   * - TR
     - 2
     - Tag data arrives after the falling edge and is registered, with tag
       write forwarding. The line address is compared with the fill and
       writeback entries.
   * - HB
     - 3
     - Four 12-bit compares per lane, hit and way encode, lock and RAM masking,
       parity check, victim choice, bank arbitration, and the bank address and
       data mux.
   * - DR
     - 4
     - Bank data arrives after the falling edge and is registered beside each
       bank.
   * - RX
     - 5
     - The return crossbar loads the requester's response register.
   * - (out)
     - 6
     - ``corek_rsp_valid`` is driven from that register.

A cache hit returns in 6 cycles against the limit of 7. The seventh cycle is
held in reserve for a repeater stage on the return path, which is added only if
placed timing shows the need. A RAM window access skips TA to HB and arbitrates
for banks in cycle 1, so it returns in 4 cycles against the limit of 5.

Responses on each core port leave in request order. A request takes banks only
after every earlier request of its port has taken banks. A window access
therefore leaves Q only when its port has nothing in TA to HB and no parked
miss.

Lookup lanes and tag ports
--------------------------

There are two lookup lanes. Lane *k* carries the requests and replays of core
*k*, so the requests of one port stay in order in one lane. The maintenance
engine takes a lane's TA slot when that core has nothing to issue, or when the
engine's own age is the higher.

Both ports of both tag macros are used, and a lookup reads the same row of both
macros to see all four ways. Lane *k* reads through port (*k* + cycle parity)
mod 2, so the lanes change ports every cycle. A tag write uses port 0. The
write at the head of the tag write queue takes port 0 in a cycle in which the
lane on port 0 has nothing to issue, or once it has waited four cycles at the
head, so it is written within five cycles of reaching the head. A lane has
something to issue when its core has a request that may enter TA, or when the
maintenance engine offers a step, which counts for both lanes. When the write
takes the port from a lane, that lane holds in TA for one cycle. A lane held in
TA presents no read and makes its read in the cycle it advances.

A write hit to a clean line needs one lookup and one tag write. The two tag
ports carry two operations per cycle, so when both cores stream such writes at
most one write per cycle completes, four words per cycle against the peak of
eight. Three rules hold core writes back so that the tag writes keep up:

- A core write does not enter TA through port 0 while a tag write waits in the
  queue. The lane leaves the port to the write and issues the core write in its
  next cycle on port 1.
- A core write does not enter TA through either port while more than three tag
  writes are queued or staged, because the writes already in TR and HB can add
  up to four more. It waits in Q, and the younger requests of its port wait
  behind it.
- A lane that held in HB issues nothing in the next cycle, which leaves port 0
  to a waiting tag write.

With the four-cycle wait alone, tag writes would queue behind continuous
lookups until the queue filled and stalled the lanes, at well under half the
peak. Reads never yield the port, so read streams keep their full rate, and the
cost of the tag writes falls on the core that makes them. When one core streams
writes to clean lines and the other streams read hits in the other bank group,
the reading core keeps one line per cycle (four words) and the writing core
completes one write every two cycles (two words), because it issues only when
its lane is on port 1. These are steady-state rates, and 400 writes beside a
reader averaged 0.498 writes per cycle from the first request to the last
response (``workload`` run, run r32).

Tag writes and forwarding
-------------------------

Tag writes come from fills, dirty sets, victim and parity invalidations, locks
and maintenance. Each cycle can add three: one from the HB decision of each lane
and one from the fill path. They are registered for one cycle (staged) and then
enter the tag write queue, eight entries in front of port 0, in the order lane
0, lane 1, fill. The tag clear after reset writes port 0 directly.

A lane takes an HB decision that needs a tag write only while five or fewer
writes are queued or staged, which leaves room for the three writes of one
cycle. Otherwise the decision is not taken in that cycle. A write hit that must
set dirty, and a core lookup that found bad parity, hold in HB. A miss waits
like a lookup with no free entry (rule 8 below), and a maintenance step is
offered again. A fill writes its line to the banks, and its tag write with it,
only while seven or fewer writes are queued or staged. The queue therefore never
holds more than eight writes. ``make tag-queue-proof`` proves this bound on the
tag store by induction, given these two rules of its sources, and shows a ninth
write four cycles after the clear once the fill's rule is taken out. The
project's own build of the testbench asserts both rules at every push in every
run.

Every tag write is forwarded into any lane in TR whose set matches, and also
into a lane whose TA read falls in the same cycle as the write. A read on one
port of a row that the other port writes in the same cycle returns the old
entry, and one cycle later, in TR, that write is no longer current. The write is
therefore carried one more cycle and forwarded again. A write stops being
pending once it is done, and a fill entry retires when it writes the banks, so
without this a lookup of the filled line could find neither the new entry nor
the fill entry and allocate a second copy.

Forwarding alone is not enough, because a decision taken in HB at cycle *t*
reaches the tag macros at *t* + 2 at the earliest, and later while other writes
wait in the queue. Every HB decision that changes a set (an allocation, a
victim invalidation, a dirty set, a lock or a parity invalidation) therefore
stays pending until its tag write is done. The staged and queued writes are the
pending registers, so a decision stays pending for the whole of its wait. Every
set-changing decision is also kept for one cycle after HB, and this includes a
write hit to a dirty line and an uncached read or write, which write no tag. A
lane in HB is replayed from TA when its set matches a staged or queued write,
a decision of either lane in the previous cycle, or the other lane's decision
in the same cycle. A request that waited in TR behind a hold is also replayed
when a tag write reached its set during the wait, because its entries are not
forwarded while it waits. When both lanes take set-changing decisions on one
set in the same cycle, the older request's decision stands and only the other
lane replays (on equal age, lane 0 stands). Read hits change no tag, so streams
of read hits never replay.

Age also orders decisions across cycles. A set-changing decision in HB is not
taken, and its lane replays, while the other lane holds an older request of the
same set in TA, TR or HB, or has just sent such a request back to its queue.
Without this, a younger request of the other core could make a new decision on
the set just before each pass of an older request and replay it without end.
Only a strictly older request in TA or TR counts, as the ages saturate and a tie
there could hold both lanes. In HB a tie goes to lane 0.

A request that HB sends back to its port queue is in no stage for at least one
cycle, because the queue takes a cycle to restart at its head, and longer while
a tag write takes its port or, for a write, while the tag write queue has no
room. Each lane therefore keeps a replay marker, two flags with asynchronous
reset, which hold a core request that HB sent back (a replay, not a park on a
fill or writeback entry) until it enters TA again. In the cycle after the replay
the marker reads the request's set and age from the HB registers, which keep them
because HB does not advance in a replay cycle. From then on it reads them from
the port queue's output registers, where the request waits as the next request
of its port. Like a request in TA or TR, a marked request counts only when it is
strictly older and while its port does not wait in the allocation queue.

An allocation queues a tag write only for a valid victim. An allocation into an
invalid way is covered by the previous-cycle compare in the next cycle, and from
then on the TR compare finds its fill entry, whose way stays out of victim
choice.

This bounds the wait of the oldest request R of a port while every request in
flight hits and no fill, writeback, maintenance step or conversion is in
flight. The wait counts from the later of R's acceptance and the response to
the previous request of its port. Tag writes then come only from write hits to
clean lines, so at most seven are staged or queued, and the head of the queue
is written within five cycles. R is replayed only by a write to its set that is
staged or queued when R enters TA, or by the decision of one of the at most four
requests of the other port that were accepted no later than R. The port queue
holds four requests, and a request accepted in the same cycle as R, which has
R's age, is one of them. The age rule and the replay marker keep every younger
decision off R's set until R has passed HB. The marker holds back only strictly
younger requests, so it adds nothing to the wait of the request that it marks,
and a younger request that it replays was waiting for that request's decision
anyway, within the 13 cycles counted for it below.

A read enters TA after at most one cycle, in which a tag write may take its
port. The writes queued at that point are written within 7 x 5 = 35 cycles. The
four requests of the other port decide in order, and nothing else stands before
their writes in the queue, so each needs at most 13 more cycles: five to come
round to HB, two for its banks, one in the stage register and five at the head
of the queue. R passes HB within five cycles of the last write, waits at most
two cycles for its banks and is answered four cycles after that HB cycle. A read
is therefore answered within 1 + 35 + 4 x 13 + 5 + 2 + 4 = 99 cycles.

A write can also wait in Q while more than three tag writes are staged or
queued. Its lane then asks for no tag read, so the head of the queue takes port
0 at least every second cycle. At most seven writes are staged or queued and at
most three more are in flight in the other lane, so at most seven writes bring
the count down to three, within 14 cycles, and R enters TA in the next cycle. At
most three writes are queued at that point, written within 15 cycles. At its
last pass R may wait four cycles for room for its own dirty-set write before it
asks for banks. A write is therefore answered within
15 + 15 + 4 x 13 + 5 + 4 + 2 + 4 = 97 cycles.

Bank arbitration
================

Each bank has an arbiter among the two lanes, the DMA slave and the fill path. A
lane makes its own victim and maintenance reads, and the fill path writes filled
lines. Every requester has an age counter that starts when its request first
asks for banks and counts every cycle it waits. A request that is replayed
before it is granted keeps its count. A lane that is granted its banks and
leaves HB without using them (sent back, parked, or a miss that takes a fill
entry and parks) starts again from zero. A miss that waits in the allocation
queue behind another waiter asks at age zero, so that it never takes the banks
that the first waiter needs for its victim. All banks rank the requesters by
age, with a fixed tie-break, and grant in that order. A request that needs
several banks gets all of them or none, so the oldest waiting requester always
gets every bank it needs. A lane that loses holds in HB, its tag data kept
current by forwarding, and the younger requests of its port hold behind it. This
includes a miss that can allocate but must first read its dirty victim. Because
the request behind a holding lane is already in TR, it reaches HB in the cycle
after the hold ends, and two cores that use the same group get one line through
it every cycle between them.

A lane asks for banks only for an operation that either uses them when granted
or leaves HB in that cycle. In particular a write asks only while the tag write
queue has room for a dirty-set write, because without room a write hit to a
clean line holds in HB, and a granted lane that holds would keep the banks from
every younger requester for as long as it waits.

The wait of a requester R is bounded as follows. If R is not granted in a cycle,
one of its banks went to a requester X ranked above R. Whether X uses the banks
or leaves HB without them, it asks again with age 0, below R, which has already
waited, and it stays below R while R waits. This needs R to stay in HB while it
waits, which is why a miss with a dirty victim holds for its banks rather than
replaying. Each of the other requesters can therefore pass R at most once while
R waits, so with *N* requesters R waits at most *N* - 1 cycles. The four
requesters give a bound of three cycles, and two while no fill is in flight.

A fill asks for banks only while seven or fewer tag writes are queued or
staged. When eight wait, no lane can add one, so the fill asks within five
cycles. With several lines collected, the fill path writes the lowest entry
first, so the bound holds for the line that it asks for and not for every
waiting line. A lookup that found a parity error holds in HB until the queue
and the report slot have room, and keeps the banks it was granted meanwhile.
While a maintenance command runs, a lane can carry the engine's step as well as
the requests of its core. The step has its own age and is offered again
straight into TA when it is sent back, so it counts as a fifth requester, and
the bound while a command runs is four cycles. This is a hand derivation. The
wait case of the testbench measured three cycles for a DMA beat beside preload
fills (``aging`` run, run r38).

Misses, fills and writebacks
============================

``BUFFER_ENTRIES`` sets the depth of both the fill buffer and the writeback
buffer. Lane 0 takes the lowest free entry of a buffer and lane 1 the highest,
so two allocations in one cycle never take the same entry. When only one entry
is free and both lanes are in HB, exactly one lane may take it: the lane that
may allocate (rule 8) when the other may not, and otherwise the older request,
lane 0 on equal age. This covers uncached accesses and maintenance write backs,
which take entries whether or not they may allocate. The other lane replays, or
joins the allocation queue if it is a miss. Each fill entry is one outstanding
read on the memory master (``ARID`` is the entry index) and each writeback entry
one outstanding write (``AWID`` is the entry index). Each core port has at most
one outstanding miss. Preloads use any free entries.

A writeback entry is claimed in HB, by a dirty victim, an uncached write or a
maintenance write back, and it loads one cycle later. A claim made at cycle *t*
marks its entry busy at once, so no later claim can take it. During *t* + 1 the
claim waits in a stage register of its lane with its line, kind, strobes and
data, because the lane's HB register may already hold the next request. The
entry loads at the end of *t* + 1 and is in the entry table from *t* + 2. A
lookup of the claimed line is therefore caught at every distance. In HB at
*t* + 1 it is replayed by the previous-cycle compare of *Tag writes and
forwarding*, and with its TR at *t* + 1 or later it parks on the entry, because
the TR compare includes both stage registers. The set walk's wait at a set and
the done condition of a command count a staged claim as a busy entry, and
``rst_l2_n`` clears the stage.

The following rules govern misses.

1. A miss in HB allocates a fill entry and, for a valid dirty victim, a
   writeback entry. The victim's tag entry is invalidated at once, so later
   lookups miss on the victim line and find it in the writeback buffer.
2. A lookup whose line matches a fill entry or a writeback entry is parked and
   replayed when that entry retires, whether it hits or misses. This covers a
   line missed twice, a line that is being evicted, and a line that
   maintenance is writing back while it stays valid. If a write hit to such a
   line went ahead, a later eviction could start a second writeback of the same
   line under another ID, and memory could take the two in either order.
   HB also compares the target entry with the entries
   retiring in the same cycle or already free, and replays such a lane at once,
   so no parked request misses its wake-up. A lookup one cycle behind an
   allocation ran its TR compare before the entry existed, and the
   previous-cycle compare of *Tag writes and forwarding*, which matches on the
   set, replays it. An uncached allocation writes no tag, so without this
   compare a lookup one cycle behind would allocate a second entry for the
   same line. The TR compare uses the entry table as registered at the start
   of its cycle, together with the staged writeback claims. A fill read of a line that is in the
   writeback buffer is not issued before that write's B response. The parking
   rule alone ensures this, because a lookup that matches a writeback entry
   parks until the entry retires at its B response. The RTL has no separate
   check of the fill read.
3. The victim is read from the banks before the fill writes them. The fill
   collects both 64-bit beats, writes the line to the four banks in one cycle,
   writes the tag, updates the pseudo-LRU state and then replays the parked
   requests. A replay keeps its original age and enters TA in the next
   cycle. Requests woken by a fill enter TA in the cycle after the fill's tag
   write, so they read the new entry.
4. When a core request misses, every younger request of its port (in TA, TR and
   Q) is squashed and issued again after the replay, in order. The same holds
   for every other HB outcome except taking the banks or holding for them: a
   park, and a replay for a pending decision, a lost same-set decision, a
   retiring entry, no eligible way or no free entry. Otherwise a younger
   request already in TR could reach the banks first. Nothing that is squashed
   has touched a bank. When HB holds, the request in TR stays there with the
   entries that it read. A request in TA moves into TR when TR is empty, and
   otherwise goes back to Q, or to the engine if it is a maintenance step. That
   costs no cycle, because a lane that held issues nothing in the next cycle.
   A maintenance step belongs to no port, so when it is sent back or parks it
   leaves HB like a finished step, and the core requests behind it in TA and
   TR go on. Squashing them would leave the port with nothing to issue in the
   next cycle, and the engine would take the lane again.
5. Writes allocate. A replayed write hit sets dirty through a tag write. If every
   cache way of the set is locked or RAM, a read is fetched without allocation
   and answered from the fill entry, and a write goes out through a writeback
   entry as a partial line with strobes. The uncached write is answered when it
   is in its writeback entry. An uncached read's fill entry keeps the data until
   its own request replays and takes it. Other requests parked on that entry
   then replay and fetch the line again. Two uncached writes to one line are
   never merged. The later one parks on the earlier one's writeback entry
   (rule 2), so it is claimed, answered and sent only after that write's B
   response, as its own AW with its own strobes. The AWs of one line therefore
   follow the order of the write responses.
6. When both lanes are in HB on the same set and one of them misses, its victim
   is never the way that an older request of the other lane hits, and the miss
   replays instead. A younger request that hits the chosen victim does not stop
   an older miss. A younger write hit loses the set by the age rule of *Tag
   writes and forwarding*. A younger read hit either reads the line before the
   fill writes the banks, or competes with the victim read for the same banks.
   When both miss on one set, the younger lane is replayed.
7. A way that has just been filled is marked and stays out of victim choice
   until the request that fetched it has taken its banks or has been answered
   with an error. The mark belongs to the tag entry, so every tag write that
   invalidates the way (victim, maintenance or parity) clears it. Otherwise a
   request whose fresh line is invalidated before it replays would miss again
   and find its own mark on the only usable way. A lookup that finds no
   eligible way replays until one becomes eligible. If every cache way of the
   set is locked or RAM, rule 5 applies.
8. Allocation is granted in age order. While an older lookup waits to allocate
   (no eligible way, or no free fill or writeback entry), a younger miss waits
   too, and the oldest waiter allocates first. The age is the request's age
   stamp, which replays keep. Without this, the other core's newer misses can
   take every way that frees up, round after round. A miss that may allocate
   but holds for its dirty victim's banks keeps its turn while it holds, so a
   miss that begins to wait meanwhile lines up behind it.
9. While a set walk waits at a set for its entries to retire, a miss in that set
   that needs a new entry waits like a lookup with no eligible way. Hits and
   parked replays go on. The walk then waits only for the entries that were
   present when it arrived.
10. A fill that receives an error response on either beat leaves the tag invalid
    and writes no bank. The request that missed and every request parked on
    that entry are answered with ``corek_rsp_error`` (a read returns 0 and a
    write is dropped). A preload leaves the line unloaded, and a walk parked on
    another request's failed fill goes on to its next line. A B error loses the
    line. Both are logged in ``MEM_ERROR_LOG`` and set their ``IRQ_STATUS``
    bit.

Parity
======

Parity is checked on every entry that takes part in the hit compare, for
lookups and maintenance reads alike, whatever its valid bit says. An upset can
hide the valid or the dirty bit, so an entry cannot be trusted because it looks
invalid or clean. A lookup that finds a bad entry in its set answers the access
with ``corek_rsp_error``, allocates nothing and writes nothing back. Every bad
entry of the set is invalidated through a tag write (a set-changing decision)
and reported with its set and way as possibly lost, and ``IRQ_STATUS.PARITY`` is
set. A bad entry is never written back, since its tag cannot be trusted. When
both lanes report in one cycle, lane 1's report is held for one cycle so that
the register file sees one report per cycle. Entries of RAM ways are not
checked.

Maintenance engine
==================

The maintenance engine takes a first line, a last line and a command (write
back, invalidate, write back and invalidate, preload and lock) from the register
file. It issues its steps through a lane's TA slot, as described above.

For a range of up to 1,024 lines the engine walks by address. Each step is a
lookup of one line, which parks on a matching fill or writeback entry like any
other lookup. For a larger range the engine walks the 256 sets and acts on the
entries that fall in the range. At each set it waits until every fill and
writeback entry whose line is in that set has retired before it reads the tags.
Preload and lock always walks by address, because a set walk cannot find lines
that are not present. Lines in the RAM window are skipped.

Invalidate also clears lock and drops dirty data, so memory's copy becomes the
line's value. Preload fills a missing line and sets lock, or sets lock on a hit.
A preload that finds every cache way of the set locked, or whose fill gets an
error, leaves the line unloaded and the walk goes on. A way that is busy only
for a while (a fill in flight, a fresh line not yet used, or no free entry) is
waited for, because the step is sent back and offered again. While a set walk
waits at a set, new misses in that set wait for it (rule 9). A command reports
done (``maint_done``, and ``MAINT_BUSY`` low) only after every writeback it
started has its B response.

Way conversion
==============

A write of ``L2_MODE.RAM_WAYS`` starts a way conversion once the cache takes the
command.

When ``RAM_WAYS`` rises, the ways that become RAM leave victim choice at once.
They keep their place in the hit compare until the walk has written back and
invalidated their entry in each set, so their dirty lines stay visible. The walk
starts only after every fill into a converting way has retired. The new split
takes effect when the walk ends, and until then window accesses to the
converting ways get an error.

When ``RAM_WAYS`` falls, the ways that leave RAM refuse window accesses from the
cycle in which the command is taken. They join victim choice only after every
core and DMA window access to them that was already admitted has finished (no
DMA burst on the way and no core window access to it in flight). Their tags are
already invalid, so no walk is needed.

Tag clear after reset
=====================

After ``rst_l2_n`` the controller writes every one of the 256 tag rows with zero
through port 0 of both macros, one row per cycle. Every port holds ready low
until the clear ends, and a command that arrives over the ring waits for it.

Commands
========

The register file holds one command, either a mode change or a maintenance
command. The cache takes it when the tag clear has ended and no maintenance or
conversion is running, so the two never overlap. The register file refuses a
command while another is queued, and a command of the same kind as the one that
is running. ``COMMAND_PENDING`` falls in the cycle in which ``CONVERTING`` or
``MAINT_BUSY`` rises.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Name
     - Kind
     - Notes
   * - ``clk_l2``
     - clock, 12.8 ns
     - Cores, DMA and the memory master are synchronous to it.
   * - ``clk_ring``
     - clock, 40 ns
     - Asynchronous to ``clk_l2``. Only the ring node runs on it.
   * - ``rst_l2_n``, ``rst_ring_n``
     - reset, low
     - Asserted asynchronously and released through a synchroniser in their
       own domain.
   * - ``test_mode``, ``scan_en``
     - test inputs
     - 0 in ``func``, 1 in ``shift``.

The ring node receives and forwards flits and decodes its frames by hop count.
It counts the flits of the frame in progress at its output as the next node
frames them, and sends a header (forwarded, queued or of its own response) only
when the output is between frames. After a frame that was cut short upstream it
therefore sends one cycle with valid low before the next header, as the input
did.

The node reaches the register file in ``clk_l2`` through a request and
acknowledge handshake with held data. The held request and response registers
have no reset and load only while the handshake is idle and their own side is
out of reset. Only the request and acknowledge flags are reset, so an
asynchronous reset of one side never changes data that the other side is
sampling. The ``clk_l2`` reset is also synchronised into the ring domain. While
the ``clk_l2`` side is in reset, the node answers the frames addressed to it
with ERROR, so the ring never stalls.

A reset of ``clk_l2`` alone clears the registers, the tags and every buffer and
abandons all transactions, and the tag clear follows it. The ring node goes on
forwarding frames and answers the frames for it with ERROR. The memory master and
the DMA slave share ``rst_l2_n`` with their AXI partners, as AXI requires. A
reset of ``clk_ring`` alone returns the ring node to idle and leaves the L2
configuration and the cache as they are.

The minimum length of each reset covers its own synchroniser, the other
domain's view of it and one full handshake round trip. Every two-flop
synchroniser shows a change of its input after at least one and at most three
edges of its clock. In the derivation *T*\ :sub:`L` is 12.8 ns, *T*\ :sub:`R` is
40 ns and *L* is the time the reset pin is held low.

For ``rst_l2_n``, the ``clk_l2`` side of the crossing is reset at once. The ring
node sees the reset within 3 *T*\ :sub:`R` and drops the request of a transfer
in service one edge later, by 4 *T*\ :sub:`R` = 160 ns. After release, the
``clk_l2`` side samples the request flag again no earlier than
*L* + 2 *T*\ :sub:`L`, and it must find the flag low, or a write would take
effect after the reset. This needs *L* of at least 134.4 ns. The node is idle
again once it has also seen the acknowledge low, within 5 *T*\ :sub:`R` =
200 ns, and holding the reset that long closes the whole handshake inside it.
Rounded up to whole cycles, the minimum is 16 *T*\ :sub:`L` = 204.8 ns, which
spans 6 ``clk_ring`` cycles.

For ``rst_ring_n``, the node's flops need two ``clk_ring`` cycles of reset
(80 ns) for a clean release. The ``clk_l2`` side sees this reset only as the
request flag falling. If it had already sampled the flag, it finishes that
access within 4 *T*\ :sub:`L` = 51.2 ns, and its acknowledge falls before the
node samples it again, so the round trip closes inside the 80 ns. That is
7 ``clk_l2`` cycles. In reset the node's flags read as an idle handshake, and a
header for the node would decode as a new request. The reset therefore also
holds the node's request gate closed. The held request cannot change during
that access, and the access has ended before the node can load the request
again after the release. The node's flit counter restarts at the release, so a
release in the middle of a passing frame would take its next data flit for a
header. The node therefore drops its input flits until it has seen
``ring_in_valid`` low, and a register without reset keeps the input's valid from
the cycle before the release, so a frame that starts after an idle input is
taken at once.

When both are asserted together, the longer length applies.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Reset
     - ``clk_l2`` cycles
     - ``clk_ring`` cycles
   * - ``rst_l2_n``
     - 16 (204.8 ns)
     - 6
   * - ``rst_ring_n``
     - 7
     - 2 (80 ns)
   * - Both together
     - 16 (204.8 ns)
     - 6

Test
====

The block uses full scan with eight chains on ``clk_l2`` and one on
``clk_ring`` (chain 8). No chain crosses a clock domain or ends on the first
stage of a synchroniser. The flops are swapped for scan flops after the
floorplan and stitched in placement order. With about 6,400 flops, each
``clk_l2`` chain holds about 800 flops, so one load takes about 40 us at the
20 MHz shift clock.

Clock gates are a wrapper around ``sky130_fd_sc_hd__sdlclkp`` with its test
enable on ``scan_en``. They gate the buffer entries, the lane data registers,
the pseudo-LRU rows and the register file. A gate with reset flops behind it is
held open while its reset is asserted. A simulation that starts with the reset
already low sees no falling edge, and the open gate lets the first clock edge
reset those flops. In shift the macro chip selects are
held inactive by the SRAM wrappers, and with ``test_mode`` at 1 the reset
synchronisers pass the reset input straight through.

There are two modes. In ``func``, ``clk_l2`` runs at 12.8 ns and ``clk_ring`` at
40 ns. In ``shift``, both clocks run at 50 ns.

Floorplan
=========

Outline
-------

Utilization is the area of the placed standard cells (taps included, fill and
decap not) and of the macros, over the core area less the keep-out. It is held
at 45%, and this fixes the outline.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Standard cells (estimate)
     - 0.400 mm²
   * - Eight data macros, 683 x 417 um each
     - 2.278 mm²
   * - Two tag macros
     - 0.380 mm²
   * - Total placed area
     - 3.058 mm²
   * - Core less keep-out, at 45%
     - 6.80 mm²

With the height *H*, a 3:2 outline and a square keep-out of side *H* / 5, the
core less keep-out is 1.5 *H*\ :sup:`2` - 0.04 *H*\ :sup:`2` = 1.46 *H*\ :sup:`2`.
Setting this to 6.80 mm² gives *H* of about 2,157 um, a width of about 3,236 um
and a keep-out of about 431 um on a side at the northeast corner. The keep-out
holds the chip's process and temperature monitor and its analog routing, and no
shape of the block is placed in it on any layer. The floorplan recomputes the
outline from each synthesized netlist in the same way until the outline is
fixed for the hand-off.

The RTL was first frozen at commit 6315062, and frozen again at commit 90af449,
which holds a fill's bank write while the tag write queue is full (CR-3 in
*Kinabalu-L2C design review*). Synthesis of the frozen RTL gives 37,167 cells
(8,204 of them registers) and, with the repair and tree cells that the floorplan
allows for, 0.557 mm² of standard cells. The outline below was fixed at the
first freeze, at 45%, and the flow settings now hold it, so later netlists keep
it. Run r12 placed the second freeze at 44.68%.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item at RTL freeze
     - Value
   * - Die, width x height
     - 3,373.64 x 2,248.99 um
   * - Die area
     - 7,587,283 um² (7.587 mm²)
   * - Core, width x height (5.44 um margins north and south)
     - 3,373.64 x 2,235.84 um
   * - Keep-out at the northeast corner
     - 449.80 x 449.80 um
   * - Core less keep-out
     - 7,340,599 um²

Macro placement
---------------

::

   north  ring node and pins                                  +--------+
          +-------+-------+          +-------+-------+        |keep-out|
          |  D4   |  D5   |   gap    |  D6   |  D7   |        +--------+
          +-------+-------+          +-------+-------+
   west   core ports, queues   [T0][T1] lookup, arbiters   fill, writeback,   east
          return registers      bank muxes below the tags  memory master
          +-------+-------+          +-------+-------+
          |  D0   |  D1   | DMA gap  |  D2   |  D3   |
   south  +-------+-------+  pins    +-------+-------+

The data macros stand unrotated in two rows of four. The south row (group A) is
flush with the south edge and mirrored, so that its port-0 pins face north. The
north row (group B) faces south. D4, D5 and D6 are flush with the north edge, and
D6 ends about 320 um west of the keep-out. D7 stands below the keep-out's lower
edge. Bank *k* and bank *k* + 4 share a column, so the return mux for word *k*
sits in that column. Macros in a row are 30 um apart, and a gap of about 360 um
separates the two halves of each row. A row is therefore 4 x 683 + 2 x 30 + 360 =
3,152 um wide, which leaves about 84 um of the width for the edge margins.

The spine between the rows is 2,157 - 2 x 417, about 1,320 um tall, in the west
and middle, and about 870 um under D7. The south gap carries the DMA pins,
``clk_l2`` and the test pins, and the north gap carries the ring node, its pins
and ``clk_ring``.

The tag macros stand side by side at the centre of the spine. Both of their
ports are used, so T1 is mirrored and the port-1 edges of the two face each
other across a channel of at least 30 um, while the port-0 edges face outward.
The lookup and arbitration logic sits around them, and the east-west buses pass
above and below them. Port 1 of every data macro is tied inactive.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 42

   * - Interface
     - Edge
     - Pins
     - Span
   * - Core ports and ``core_irq``
     - west
     - 603
     - Within the spine, about 1,320 um (2.2 um pitch)
   * - DMA slave, ``clk_l2``, resets and test
     - south
     - about 264
     - The 360 um south gap (about 1.4 um pitch)
   * - Memory master
     - east
     - 268
     - Below D7, about 870 um (3.2 um pitch)
   * - Ring, ``clk_ring`` and ``rst_ring_n``
     - north
     - 36
     - The north gap

Power grid
----------

The grid has met1 followpins, met4 straps outside the macros and met5 straps
running east-west across the die. Signals route on met1 to met4, and met5
carries power only. The supply enters at both ends of each met5 strap. Straps
north of the keep-out's lower edge end at its west side and are fed from the
west only. They are tied through met4 in the gap between D6 and D7 to the straps
below, which are fed at both ends.

The static drop budget is 3% of the supply on each rail, about 48 mV at 1.60 V.
The macros are assumed to draw 6 mW each at full access rate, 60 mW in all
(estimate, since the macros have no characterized power). For the logic,
37,000 cells switching about 5 fF each at 10% activity and about 25 pF of clock
load switching every cycle give about 11 mW at 1.8 V and 78 MHz. The budget
carries 15 mW until the workload run's activity replaces it. The total of about 75 mW is about 47 mA at 1.60 V, and most of it is
drawn at the macros. When the block sits in a chip whose own grid also drops,
the two drops add, so the chip's budget must leave the block its 3%.

Clocking
========

The ``clk_l2`` tree is rooted at the middle of the south edge, in the DMA gap.
Its targets are an insertion delay of at most 3.5 ns and a skew of at most
0.6 ns, over the flops and the macro clock pins together (port 0 of every macro
and port 1 of both tag macros). Every ``clk_l2`` net above the leaf buffers
routes on met3 and met4 at double width and double spacing. The maximum
transition is 0.5 ns on clock nets. ``clk_ring`` enters at the north gap and
drives only the ring node.

Synthesis gives one clock gate to each enable, and some of these gates cover up
to 350 registers spread over 2.7 mm. A tree below such a gate took 1.2 to 1.5 ns
at the slow corner, and the tree builder delayed every other branch to match. In
the layout each gate is therefore copied into local gates, one for each group of
at most 16 registers within 200 um, and each local gate drives its group through
a single leaf buffer placed beside it. The tree is built from the clock pin down
to the local gates, the macro clock pins and the registers that no gate covers.
The copies share the enable and the test enable of their gate, so they change no
function.

Sign-off holds register clock pins to 150 ps of slew at the typical corner,
which is about 0.58 of the slow corner's slew in this layout. Once the tree is
built, every leaf of the tree builder whose registers see more than 0.22 ns at
the slow corner therefore takes the largest clock inverter.

The tree builder puts two clock buffers at the root and leaves some inverters
with wide, heavy nets, and that tree reached 4.08 ns of insertion delay. Once it
is built, the two root buffers are therefore swapped for clock inverters, the
first of them beside the pin. The builder can also place the stages just below
the root far off the middle of their loads, and one placement sent half the
registers on a detour of some 1,700 um. The two stages below the root pair are
therefore moved, the lower first, to the middle of the box of their loads. Each
inverter of the tree below them whose output edge exceeds 0.20 ns at the slow
corner, and that drives toward a register clocked within 0.20 ns of the latest
arrival, is then upsized, or copied so that each copy drives the loads on one
side. This is done from the leaves up. The early branches keep the builder's
stages, so the skew stays within its target.

These steps read wires estimated from the placement, which put branches of the
tree from 0.06 ns late to 0.10 ns early against extraction. After routing, the
ECO stage applies the same rule once more on extracted wires, to the stages
above registers within 0.08 ns of the latest arrival, and routes the changed
nets again. Run r17 gives the figures.

Timing budgets
==============

Setup uncertainty is 3% of the period: 0.384 ns on ``clk_l2``, 1.2 ns on
``clk_ring`` and 1.5 ns in ``shift``. Hold uncertainty is 0.05 ns. Late cell
delays carry 1.05 x 1.06 = 1.113 (5% variation and 6% ageing) and nets 1.05, with
early derates of 0.95. The SRAM views are typical only, so they carry 1.10 x 1.05
x 1.06 = 1.224 late and 0.90 x 0.95 = 0.855 early, and every figure that rests
on them is an estimate. Maximum transition is 0.75 ns on data nets.

The external delays count from the mean clock arrival at the registers, as
sign-off times them, so the insertion delay does not come out of them. What is
left inside the block for each port path on ``clk_l2`` is the period less the
external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Ports
     - External delay
     - Inside the block
     - Clock
   * - ``core*``
     - 5.1 ns
     - 12.8 - 5.1 - 0.384 = 7.3 ns
     - ``clk_l2``
   * - ``dma_``
     - 6.4 ns
     - 12.8 - 6.4 - 0.384 = 6.0 ns
     - ``clk_l2``
   * - ``mem_``
     - 5.8 ns
     - 12.8 - 5.8 - 0.384 = 6.6 ns
     - ``clk_l2``
   * - ``ring_``
     - 20 ns
     - 40 - 20 - 1.2 = 18.8 ns
     - ``clk_ring``

Every port path starts or ends at a register beside its pin, with no logic
after an output register. Port registers must lie within sign-off's window
around the mean clock arrival, because a port register whose clock arrives far
from the mean eats into these budgets.

The HB cycle is the critical one. It cannot be split without breaking the
7-cycle hit. The estimate below assumes about 0.25 ns per gate level at the slow
corner before derates.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Delay (ns)
   * - Tag data register, clock to output
     - 0.45
   * - 12-bit compare (three levels), parity check in parallel
     - 0.75
   * - Hit and way encode, lock and RAM masking (three levels)
     - 0.75
   * - Bank request and age-ordered, all-or-none grant (five levels)
     - 1.25
   * - Address and data mux with fan-out buffers (three levels)
     - 0.75
   * - Repeated route to the farthest bank, about 1.3 mm
     - 1.30
   * - Logic and route, times 1.113
     - 5.84
   * - Macro address setup, 0.40 times 1.224
     - 0.49
   * - Setup uncertainty
     - 0.38
   * - Skew between the tag registers and the macro clock pins
     - 0.60
   * - Total (estimate)
     - 7.31

The estimate of about 7.3 ns lies within the first planning figure of 7.5 ns and
leaves about 5 ns of the 12.8 ns period. The age ranking is computed in the
cycle before HB, so only the request gating and the grant fall in HB.

Sizes and budgets
=================

``BUFFER_ENTRIES`` sets both buffer depths. It was planned at 4 and is accepted
from 2 to 6, and it sets the number of outstanding reads and writes on the memory
master. Because each core has at most one outstanding miss, entries beyond two
serve victim writebacks, uncached writes and maintenance, which run alongside the
core misses.

The plan expected one fill entry and one writeback entry together to take about
1,500 cells. The first synthesis (run r01) gave about 376 registers and 1,400 cells
a step, with 30,127 cells at four entries and 32,958 at six, because an entry holds
its line in flip-flops behind one clock gate and its control is small. Six entries
come nearest the planned 37,000 cells, so ``BUFFER_ENTRIES`` is 6. With the
enable flops kept out of synthesis and the writeback allocation staged after HB,
the design synthesizes to 37,656 cells (run r05), and the frozen RTL to 37,167
(run r12, 38,060 at the first freeze in run r09).

The limits give a cell count of 74,000. That figure is a ceiling at twice the
estimate, because synthesis settings alone move the count by about half, so the
size check cannot fail on a setting. The plan stays at about 37,000 cells, and the
README's table measures the design against that figure.

Verification
============

The protocol of misses, fills and writebacks and the TA to HB pipeline are
model-checked in Murphi before their RTL is written, at two requesters, one set,
two ways and two buffer entries. ``make model`` runs the models outside CI.
*Kinabalu-L2C models* describes them and what they leave out.

The protocol model found four cases that the first version of these rules
allowed: a fresh-fill mark that outlived its line, a waiting miss bypassed
without bound, a set walk that never finished waiting, and a write hit to a line
under maintenance writeback. Rules 2, 7, 8 and 9 of the miss rules above close
them. The pipeline model found four more. A tag write that meets a TA read of
its row is closed by forwarding the write for one more cycle. A replay that let
a younger request overtake is closed by rule 4. Younger decisions that replay
an older request without end are closed by ordering decisions by age across
cycles. An uncached allocation that the lookup one cycle behind could not see
is closed by the extra compare of rule 2. With the pending registers, the
wake-up compare or the same-cycle age rule switched off, the pipeline model
reproduces the lost write of DR-1, the lost wake-up of DR-3 and two lanes that
replay each other without end. Each counterexample becomes a testbench case,
and the design review lists them.

A reference model and a self-checking top-level testbench are written from this
specification and the interface document, independently of the RTL. Every run
checks each core and DMA response against the reference model, the per-port
order, every memory master transaction, the AXI handshakes and the quiet
outputs in reset, and most runs end by writing back the whole cache and
comparing the memory image with the model. Every run also holds the oldest
request of each port to the wait bound of `Tag writes and forwarding`_. It
applies the bound only to a wait with no memory master traffic, error response
or maintenance or mode command from 40 cycles before it to 16 cycles after it,
because a fill that ended just before can still replay requests and a miss
reaches the memory master some cycles after its decision. ``make bench`` runs
them all.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it exercises
   * - ``basic``
     - Register reset values and refused accesses, hit and window latency,
       response order behind a miss and under bank contention, dirty
       evictions, mixed traffic
   * - ``workload``
     - Both cores stream read hits to opposite groups, then writes to clean and
       to dirty lines, streams of clean writes alone and beside reads timed
       from first request to last response, then mixed traffic with DMA and
       maintenance, and two cores on one bank group. Prints the throughput and
       latency figures and gives the activity for the power analysis.
   * - ``collide``
     - The same line and the same set from both cores at small offsets,
       secondary misses at every offset from a fill, both cores changing one
       set in one cycle, fresh fills, the tag write queue under bursts of fills
       (the case with lines spread over the ways on five seeds), two misses
       against three accesses to a dirty line in the one cache way, and write
       hits while the tag write queue is full
   * - ``random``
     - Random core, DMA and memory behaviour with maintenance on a small
       footprint
   * - ``convert``
     - Way conversions in both directions with dirty lines, fills, DMA bursts
       and window accesses in flight, ``RAM_WAYS`` = 4, and a conversion after
       a preload
   * - ``maint``
     - Address and set walks with their range edges, preload and lock,
       refused and queued commands, the done interrupt, a set walk under
       traffic, commands in the first cycles after reset, uncached answers
       beside a writeback walk on their own lane, fresh fills against a preload
       walk that clears their way in other sets from either lane, core 0 beside a
       preload or a conversion whose steps are sent back
   * - ``dma``
     - Every burst type and size, narrow and unaligned transfers, DECERR and
       SLVERR, random bursts against core traffic
   * - ``ring``
     - Forwarding, in-place responses, BUSY, cut frames and the gap that ends
       them at the output, every register, ``core_irq`` and ``MEM_BASE``
   * - ``parity``
     - Upsets on every field of a tag entry through the tag macro model, both
       cores on a bad set, a walk over a bad entry
   * - ``memerr``
     - Error responses on fills and writebacks, with requests parked on the
       failed fill, then the miss and writeback rates: read misses, and misses
       that evict dirty lines, streamed from both cores with the memory at its
       minimum latency and at 12 cycles. Prints ``FIGURE miss_lines_per_cycle``
       and ``FIGURE writeback_lines_per_cycle`` and fails below the bound of
       *Kinabalu-L2C interface* (Throughput), and the memory rates of a preload
       and of a write back
   * - ``aging``
     - Hit latency and DMA beat gaps under bank contention, against the bank
       wait bound. Preload fills into a bank group that both cores and the DMA
       keep busy, timed from the last read beat to the done interrupt against
       the fill's bound. Then both cores and the DMA on one bank group, clean
       writes that fill the tag write queue, an oldest request of core 0 on a
       set that core 1 writes, a burst of fills under clean writes, oldest
       requests beside misses with dirty victims on a few sets, and a request
       kept in TR behind a bank hold. Prints
       ``FIGURE worst_wait_cycles`` and the worst wait of each requester
       against its bound
   * - ``reset``
     - Each reset alone and both together in mid-traffic at the minimum
       length, in every cycle of a ring transfer, and a ring header during
       ``rst_ring_n`` at ``clk_l2`` phases 0.1 ns apart

The workload run prints ``FIGURE bank_words_per_cycle`` while both cores stream
line reads to opposite groups, and ``FIGURE hit_latency_cycles`` and
``FIGURE ram_hit_latency_cycles``, which sign-off compares with the targets.

The project's own scripts add a scan shift simulation through every chain and a
short four-state simulation in which no control output is unknown after reset.
``make dma-queue-equiv`` proves that inverting the write flag of the free entry
of the DMA bank queue changes nothing at the DMA slave's ports, and
``make dma-queue-equiv-fails`` shows that inverting the entry that holds a beat
does.
Sign-off covers the testbench on RTL and netlists, equivalence, clock-domain
crossings, timing in both modes at the slow and fast corners, the power grid,
static drop, DRC and LVS.
