=====================
Kinabalu-L2C models
=====================

The ordering and replay rules of misses, fills and writebacks are checked in
two Murphi models before the miss path is written in RTL. The protocol model
(``model/protocol.m``) works at the level of messages: lookups, fill and
writeback entries, the memory master's AR, R, AW, W and B, and maintenance
commands, each taken as one atomic step. The pipeline model
(``model/pipeline.m``) works cycle by cycle on the TA, TR and HB stages of the
two lanes, with the tag macro, the tag write queue and the pending decisions.
Both run at the smallest size at which requests collide: two requesters, one
set, two ways, two fill entries and two writeback entries, with two or three
line addresses in that set.

The rules that the models check are those of the *Kinabalu-L2C specification*,
sections Pipeline and Misses, fills and writebacks. For each case that the
first version of those rules let through, this document gives the
counterexample, the fix that the models check, and the testbench case that
shows it at the ports.

Running the models
==================

You need the ``rumur`` package (Debian) and a C compiler. Then run::

   make model                   # every configuration, must pass
   make model-counterexamples   # every fix switched off, each must fail

Both targets work in ``build/model``. For each configuration they write the
model with its constants set, generate the checker with ``rumur --threads 4``,
compile it with ``-O2 -mcx16`` and run it. The passing runs add
``--scalarset-schedules off``, which saves about a tenth of the run time and
only makes a trace harder to read. ``make model`` prints the state count
and the time of each run and fails if a checker reports an error, a violated
property or a run longer than 300 s. ``make model-counterexamples`` fails if a
model with a fix switched off does not report the expected error. Neither runs
in CI.

A failing run leaves its trace in ``build/model/NAME/NAME.log``. The trace
shows every rule fired with the variables that it changed. In the pipeline
model each ``clock`` rule is one cycle, and its parameters give the lane that
lost bank arbitration (``loser``, 0 for none) and, in the rules named
``memory responds``, the memory response of that cycle (``reply``: the last R
beat of fill entry ``e`` or the B of writeback entry ``e``).

Every fix is a constant at the top of its model, so you can switch one off by
hand, as ``make model-counterexamples`` does.

Protocol model
==============

What it holds
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - State
   * - Tags
     - Per way: valid, line, dirty, lock, and whether the data is the line's
       current value. The fresh-fill mark of each way (the core whose request
       fetched it). A miss may take any eligible way as its victim, which
       includes every choice that the pseudo-LRU state and the preference
       for an invalid way can make.
   * - Cores
     - One request each (read or write of a line), looking up, parked on a fill
       or writeback entry, or waiting to allocate with its place in the
       allocation queue.
   * - Maintenance
     - One command (write back, invalidate, both, preload and lock) over one
       line or the whole set, walked by address or, except preload, by set. The
       walker looks up like a core and parks on entries.
   * - Fill entries
     - Line, target way (none for an uncached read), owner, and the data of an
       uncached read held until its request takes it.
   * - Writeback entries
     - Line, data, and whether the entry belongs to a maintenance command.
   * - Memory master
     - One AR, R, AW with W, and B per entry index. R and B carry OKAY or an
       error. The two R beats and the two W beats are one message each.
   * - Memory
     - Per line, whether memory holds the current value.

Each copy of a line carries one bit, set when it holds the value of the last
completed write. A write makes every other copy stale. A read must return a
current copy. A B error marks its line as lost, which suspends the data check
for that line until the next write. An invalidate that drops dirty data makes
memory's copy the line's value.

Checks
------

- Ownership: a line is in at most one way, never both in a way and in a fill
  entry, and in at most one fill entry and one writeback entry.
- Data: a read returns the current value, every valid way holds the current
  value, and memory holds it whenever no dirty way or writeback entry does.
- Messages: an R or B for an entry that expects none, or a response to a core
  with nothing outstanding, is an error.
- Deadlock: a state with no rule enabled is an error.
- Progress: from every state, every core request and every maintenance
  command can still finish (``liveness`` properties).
- Bounded progress: a lookup waiting to allocate may be passed by at most two
  allocations of other requests, and a set walk may see at most two new
  entries that overlap the ones it waits for.

Responses of one core are in order by construction here, because each core
has one request in the model. The pipeline model checks the order.

Sizes
-----

Cores, lines, ways and entries are scalarsets, so the checker merges states
that differ only by a renaming. Two configurations run:

- ``protocol_traffic``: three lines, no maintenance command, and start states
  with none, one or both ways holding a locked line. Three lines are needed
  because with two lines and two ways nothing is ever evicted unless a way is
  locked, and the uncached path needs both ways locked and a third line.
- ``protocol_maintenance``: two lines and up to two maintenance commands. Two
  commands are enough to free a locked way and then invalidate a line while
  its request is in flight, as MC-1 needs.

Pipeline model
==============

What it holds
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - State
   * - Tag macro
     - Two ways of the one row: valid, line, dirty, lock. A read in the cycle
       of a write of the same row on the other port returns the old entry.
   * - Lanes
     - Per lane, up to two requests of its core with their age rank, and the
       TA, TR and HB registers. TR and HB hold the lane's copy of the tag
       entries and HB holds the result of the TR compare against the fill and
       writeback entries. The requests are kept in age order in the lowest
       slots, so that states do not differ by slot numbers alone.
   * - Replay marker
     - Per lane, ``replayed`` in the cycle after a replay from HB and
       ``returning`` from then until the replayed request is in TA again
       (switch ``REPLAY_MARKER``).
   * - Tag write queue
     - Three entries, each a victim invalidation or dirty set (a pending
       decision) or a fill's tag write. The head takes port 0 when the lane on
       port 0 has an empty TA, when that lane's TA request is a write, or after
       four cycles of waiting. The lane on port 0 alternates each cycle. The
       specification has four entries. The model reports an error if a fourth
       is needed, and no passing run needs one.
   * - Fill entries
     - Line, target way and owner lane, outstanding or waiting for its tag
       write. An entry retires in the cycle its tag write is presented and
       wakes the requests parked on it. An uncached read's entry has no target
       way, holds its data until its own request takes it in HB, and retires
       then.
   * - Writeback entries
     - Line. An entry retires in the cycle its B arrives. An uncached write
       takes an entry and is answered in HB.
   * - Victim choice
     - One pseudo-LRU bit, the fresh-fill marks, and a record of which way
       holds data newer than memory (used only by the checks).

Each cycle, every lane in HB takes one outcome: hold for banks, replay, park,
hit, dirty set, allocate, uncached read, uncached write, or take uncached data.
The model then applies the age rules, lands the tag write of the cycle,
forwards it into TR and HB (and into the lane whose TA read met it), moves the
lanes on, squashes where needed and issues the oldest queued request of each
lane into TA. A lane that replays issues nothing in the next cycle, because
its port queue rewinds, so the replayed request enters TA two cycles after
its HB cycle at the earliest. A lane that holds keeps the request in TR and
issues nothing in the next cycle. A tag write in a later cycle of that wait
marks the kept request stale, and it replays when it reaches HB. The request
in TA moves into an empty TR, or goes back to the queue. A core write does not enter TA on port 0 while
a tag write waits. It stays at the port queue output, and the tag write takes
the port. The TR compare uses the entry table of its own cycle, so an entry
that HB allocates in that cycle is not seen. Requests arrive at the end of a
cycle, up to three outstanding in all. At most one memory response arrives per
cycle, and at most one lane loses bank arbitration per cycle, and only a lane
that hits. With every line resident (``START_RESIDENT``) a lane loses at most
two cycles in a row, which is the arbiter's bound while no fill is in flight.

A write hit to a dirty line counts as a set-changing decision in the age
rules, as it does in the design. A miss never takes as its victim the way that
an older request of the other lane hits, while a younger hit does not stop
it.

The replay marker adds to the age rule. A set-changing decision of lane B is
also not taken while lane A is marked and the request that the marker
follows is older. In the ``replayed`` cycle that request is the one just sent
back from HB. In the ``returning`` cycles it is the request at the port
queue output, which is the replayed request until it enters TA and the next
request of the port in its TA cycle, as the marker's registers give it. The
model has one set, so the set compares always match, and it has no window
access and no allocation queue, so the exceptions for them never apply.

Checks
------

- Ownership: a line is in at most one way and never both in a way and in an
  outstanding fill, and one fill per line.
- Data: every decision that is taken is checked against the tags as they
  will be once every queued write has landed. A hit must find its line in its
  way, except a read hit on the way that the other lane allocates in the same
  cycle, which reads the line before the fill writes the banks. An allocation must not find its line in a way or a fill, must not evict
  a locked way, must write back a victim that holds a write newer than memory,
  and must write it back under the right line.
- Order: a response must belong to the oldest outstanding request of its port.
- Lost wake-up: no request is parked on an entry that has retired.
- Bounded progress: the oldest request may yield (replay for a pending
  decision or lose a same-cycle decision) at most three times in a row.
- Replays of the oldest request: with every line resident, the oldest request
  of a port may be replayed for a pending tag write only if some pending
  write was queued before that request first entered TA, or was decided by
  an older request. A write decided by a younger request of the other port
  after that entry is an error.
- Wait bound: with every line resident, the oldest request of each port is
  answered within ``WAIT_BOUND`` cycles (see Wait bound).
- Deadlock: in the smaller ``pipeline_progress`` configuration, every request
  of each lane can still finish from every state (``liveness``).

The clock rule is always enabled, so a stuck pipeline is never a state without
successors. The lost wake-up check, the yield bound and the liveness property
of the smaller configuration take the place of a deadlock check.

Sizes
-----

- ``pipeline``: three lines (eviction needs a third line with two ways), three
  outstanding requests, empty tags at the start, no bank losses and no
  liveness proof. At this size the liveness proof of rumur would take over 30
  minutes (estimated from its rate on the first attempt, which was stopped).
- ``pipeline_locked``: as ``pipeline``, but both ways start with locked lines,
  so the third line takes the uncached path and the other two always hit.
- ``pipeline_progress``: as ``pipeline`` with two outstanding requests, bank
  losses in any cycle and the liveness proof.
- ``pipeline_wait``: two lines, both resident and clean from the start, three
  outstanding requests and bank losses of up to two cycles in a row. Every
  request hits and no fill or writeback is ever in flight, which is the
  condition of the wait bound. The run checks the wait bound and the replays
  of the oldest request.

``pipeline`` and ``pipeline_locked`` leave bank losses out
(``BANK_LOSSES`` false). With losses, three requests and the replay marker,
``pipeline`` took 203 s and 3.0 million states, too close to the limit.
Losses are checked with misses at two requests in ``pipeline_progress``, and
with three requests in ``pipeline_wait``, where every request hits.

Wait bound
----------

The specification bounds the wait of the oldest request R of a port while
every request in flight hits and no fill, writeback, maintenance step or
conversion is in flight. ``pipeline_wait`` holds that condition in every
state, because both ways start with the model's two lines. The wait counts
from the later of R's acceptance (cycle 0, in Q) and the response to the
previous request of its port, and in the model a request is answered in its
HB cycle. An uncontended request is therefore answered in cycle 3.

The bound is derived from the model's sizes as the specification derives
its bound for the design. The model differs from the design in three points
that change the terms. A decision's tag write is queued at the end of its HB
cycle and can be written in the next cycle, because the model has no stage
register. The model answers in HB, so the four cycles to the response drop
out. The model has no hold-out of core writes in Q, and its three-entry queue
always has room for the two writes that can occur, so a write never waits for
room.

Tag writes come only from write hits to clean lines, and each of the two ways
can be set dirty once, so at most two writes are queued at any time. The head
of the queue is written within five cycles. After a replay in HB at cycle
*t* the lane is idle at *t* + 1 and the request is in TA at *t* + 2 and in HB
at *t* + 4, one cycle later for a write that leaves port 0 to a waiting tag
write. R can have at most two older requests in the other lane, since three
requests are outstanding in all.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Term
     - Read
     - Write
   * - R enters TA (a write may leave port 0 for one cycle)
     - 1
     - 2
   * - Writes queued at that point, 2 x 5
     - 10
     - 10
   * - Older requests of the other port, 2 x (5 to come round to HB, 2 for
       banks, 5 at the head of the queue)
     - 24
     - 24
   * - R passes HB after the last write (replay, idle cycle, TA, TR, HB)
     - 4
     - 4
   * - Banks at R's last pass
     - 2
     - 2
   * - Total
     - 41
     - 42

``WAIT_BOUND`` is the larger figure, 42, and the invariant holds the counter
of each lane to it. The model does not reach it. The longest wait in
``pipeline_wait`` is 19 cycles (the run with a bound of 18 fails and the run
with a bound of 19 passes), in a trace where R is a write of core 1 behind
two older writes of core 0 that lose their banks. The sum is far from tight
because it counts four writes where only two can occur.

With the marker switched off the longest wait is no longer, since the run
with a bound of 19 passes. With two ways only two writes occur at all, and a
younger write in R's replay window takes the place of a queued or older one.
The specification's term for the younger writes (3 x 36 cycles) needs the
further ways and the deeper queue of the design. The model therefore shows
the marker's effect through the check on the replays of the oldest request,
which MC-9 fails, and the wait bound stays a check that holds in both cases.

Results
=======

Both targets were last run with the victim rule of rule 6 and the hold that
keeps TR as they stand, on the shared 15-core machine with four checker threads
per run and a testbench build beside them.

.. list-table:: ``make model``
   :header-rows: 1
   :widths: 28 30 14 14 14

   * - Configuration
     - Constants changed
     - States
     - Rules fired
     - Time (s)
   * - ``protocol_traffic``
     - none
     - 37,782
     - 163,956
     - 2
   * - ``protocol_maintenance``
     - ``LINES`` 2, ``MAINT_COMMANDS`` 2
     - 832,057
     - 3,930,428
     - 41
   * - ``pipeline``
     - ``BANK_LOSSES`` false
     - 2,459,405
     - 7,435,699
     - 93
   * - ``pipeline_locked``
     - ``START_LOCKED``, ``BANK_LOSSES`` false
     - 2,008,534
     - 6,585,082
     - 80
   * - ``pipeline_progress``
     - ``REQUESTS`` 2, ``PROVE_PROGRESS``
     - 113,556
     - 344,188
     - 18
   * - ``pipeline_wait``
     - ``LINES`` 2, ``START_RESIDENT``
     - 2,339,472
     - 7,657,042
     - 77

All six report no error, and the whole target took about 6 minutes with
compilation. Before the cut, ``pipeline`` needed 5,876,706 states and took
243 s to 309 s, so it could pass the 300 s limit on a busy machine. Packing
the requests of each lane in age order and taking the entries as a scalarset
brought it to 3.0 million states with the replay marker, and leaving bank
losses out to 2.3 million. With bank losses kept, the 3.0 million states took
203 s on the same machine at a load of about 6, which left too little margin.

.. list-table:: ``make model-counterexamples``
   :header-rows: 1
   :widths: 8 40 40 12

   * - Id
     - Constants changed
     - Error reported
     - States (one run)
   * - DR-1
     - ``PENDING_REGISTERS`` false
     - dirty victim dropped, an acknowledged write is lost (or second fill
       for one line, or line allocated while it is in a way)
     - 62,387
   * - DR-3
     - ``WAKE_COMPARE`` false
     - no request is parked on a retired entry
     - 845
   * - SR-3
     - ``OLDER_DECISION_STANDS`` and ``AGE_ORDERED_DECISIONS`` false
     - the oldest request keeps yielding to other decisions
     - 1,287,405
   * - MC-1
     - ``LINES`` 2, ``MAINT_COMMANDS`` 2, ``MARK_FOLLOWS_TAG`` false
     - deadlock
     - 179,152
   * - MC-2
     - ``LINES`` 4, ``MEMORY_ERRORS`` false, ``ALLOCATE_IN_AGE_ORDER``
       false
     - a lookup waiting to allocate was bypassed again
     - 25,411
   * - MC-3
     - ``MAINT_COMMANDS`` 1, ``MEMORY_ERRORS`` false,
       ``SET_WALK_HOLDS_SET`` false
     - a set walk waiting for entries saw new entries again
     - 188,195
   * - MC-4
     - ``LINES`` 2, ``MAINT_COMMANDS`` 2, ``HITS_PARK_ON_WRITEBACK``
       false
     - at most one writeback entry per line (or memory is current when no
       dirty copy exists)
     - 49,823
   * - MC-5
     - ``FORWARD_INTO_TA`` false
     - line allocated while it is in a way (or dirty victim dropped)
     - 258,226
   * - MC-6
     - ``SQUASH_ON_REPLAY`` false
     - response overtakes an older request of its port
     - 19,913
   * - MC-7
     - ``AGE_ORDERED_DECISIONS`` false
     - the oldest request keeps yielding to other decisions
     - 2,430,019
   * - MC-8
     - ``START_LOCKED`` true, ``ALLOCATIONS_SEEN_IN_HB`` false
     - second fill for one line (or second writeback for one line)
     - 38,363
   * - MC-9
     - ``LINES`` 2, ``START_RESIDENT`` true, ``REPLAY_MARKER`` false
     - the oldest request is replayed by a younger decision
     - 543,212

The checker's four threads decide which error is found first, so some runs
report the one in parentheses, which comes from the same gap. The target
accepts either. Every one of these fails within a few seconds except SR-3
(64 s), MC-9 (18 s) and MC-7 (140 s), and the whole target took about 17
minutes with compilation on the loaded machine. The MC-9 trace is 11 cycles
long.

What the models leave out
=========================

The protocol model leaves out:

- RAM ways, way conversion and the window (DR-4 and SR-5 of the design review),
  the DMA slave and bank arbitration.
- Parity errors and the invalidation that they cause. MC-1 applies to a parity
  invalidation in the same way as to a maintenance invalidate.
- Maintenance ranges other than one line or the whole set, and more than two
  commands. The passing runs have no command with three lines (only the MC-3
  counterexample uses one).
- The order of the two R beats and two W beats, which are one message each.
- More than one outstanding request per core, so order is left to the
  pipeline model.

The pipeline model leaves out:

- The maintenance engine's use of a lane's TA slot, locks other than the two
  locked lines of ``pipeline_locked`` (the lock path is checked in the
  protocol model), and R and B errors.
- Parity, the tag clear after reset, RAM ways, the window and DMA.
- The data banks: the victim read before the fill's bank write, and the bank
  write of a fill, which are taken to happen in time.
- More than three outstanding requests, more than one memory response per
  cycle and more than one lane losing bank arbitration per cycle. A lane that
  hits may lose arbitration in any cycle, which allows more than the
  age-ordered arbiter does.
- The liveness proof at three requests, and bank losses at three requests
  while misses are in flight (see Sizes).
- The stage register of tag writes, the hold-out of core writes in Q while
  more than three tag writes are queued or staged, the room check for a
  decision's tag write, and the rule that a lane that held in HB issues
  nothing in the next cycle. A write therefore waits at the port queue output
  only to leave port 0 to a waiting tag write.
- For the replay marker, the allocation queue and window accesses, whose
  exceptions never apply here, a maintenance step in HB, and a reset of
  ``clk_l2`` during a replay.
- The wait bound with misses, fills or writebacks in flight, where the
  specification gives no bound, and with more than two ways, so the younger
  writes that the marker keeps out cannot make the wait longer here (see
  Wait bound).

Neither model has more than one set. Every forwarding, pending and age match
therefore matches in the models, and the set compares themselves are left to
the testbench.

Findings
========

The traces are given in stage cycles of the lanes. In the testbench cases, set
0x23 is the set of every address, with lines A = 0x001230, B = 0x002230,
C = 0x003230, D = 0x004230 and E = 0x005230. ``L2_MODE.RAM_WAYS`` = 2 leaves the
two cache ways of the models (ways 2 and 3). "Lock A" means ``MAINT_START`` =
``MAINT_END`` = A and ``MAINT_CMD`` = 3, waiting for ``MAINT_BUSY`` to fall.

MC-1 Fresh-fill mark outlives its line
--------------------------------------

The mark that keeps a just-filled way out of victim choice until its request
has used it was kept per way, cleared only when that request took its banks.
Trace (``protocol_maintenance``): both ways start with locked lines X and Y. A
set walk invalidate of Y clears Y and its lock. Core 1 reads Y, misses, and
its fill goes to the freed way. A second set walk invalidate of Y starts and
waits for the fill. The fill returns, the way holds Y with core 1's mark, and
the walk invalidates Y. Core 1 replays and misses. The other way is locked and
this one carries core 1's own mark, so no way is eligible, and core 0's read of
Y waits as well. Both commands of the model are used, and no rule can fire.
Fix: the mark belongs to the tag entry, and every tag write that invalidates
the way clears it (rule 7 of the miss rules).

Testbench case MC-1: ``RAM_WAYS`` = 2 and lock A, so set 0x23 has one unlocked
way. In each run, Y is a new line of set 0x23. Hold ``mem_r``. Core 1 writes Y,
which misses, and its fill goes to the unlocked way. Core 0 streams window
reads, so the engine can issue only through lane 1. Write ``MAINT_START`` =
``MAINT_END`` = Y and ``MAINT_CMD`` = 1, and the invalidate parks on Y's fill.
Release the R beats 16 to 23 cycles after the command, one run each. The
invalidate and core 1's write are woken by the same fill. A core write does not
enter TA while a tag write waits for port 0 on its lane, and the fill's tag
write is such a write, so the invalidate can clear Y before core 1 looks it up
again. Core 1 then misses again and Y is fetched a second time. The case counts
the runs with two fetches of Y and fails if there is none. In every run core 1
must be answered without error, and after a write back of Y memory must hold
core 1's bytes where Y was fetched twice and the old line otherwise (the
invalidate then came after the write and dropped it). Core 0 then reads Y.
Without the fix, core 1 finds no eligible way in the first run that reaches the
race and never gets its response.

The case repeats in set 0 with a parity upset injected into the fresh entry in
place of the command. There core 1 is answered from its fresh line first, and
the upset is found by core 0's later read, which gets ``corek_rsp_error``. These
rounds check the parity path but do not reach the race.

MC-2 A lookup waiting for a way is passed without bound
-------------------------------------------------------

Nothing ordered the lookups that wait for an eligible way. Trace (four lines,
no memory errors): way 0 holds locked line A. Core 1 misses on C, and its fill
takes way 1. Core 0 misses on B and waits, since way 1 has a fill in flight.
Core 1 hits C and then misses on B, D and C in turn, each time taking way 1 as
soon as it becomes eligible, while core 0 still waits. In this model a waiting
lookup is not forced to retry, so the trace shows that the plan has no order
rather than a schedule of the RTL. In the pipeline a waiting lookup replays
every three cycles, and a younger miss of the other core can reach HB ahead of
it in two of every three cycles. Fix:
allocation is granted in age order (rule 8). In the RTL this is the age rule of
MC-7, since a waiting lookup is always in TA, TR or HB.

Testbench case MC-2: ``RAM_WAYS`` = 2, lock A. Memory answers every read after
two cycles. Core 1 streams reads of C, D, E, C, D, E, and core 0 reads B one
cycle after core 1's first read. Core 0's read must be answered before core 1's
third read of the stream reaches ``mem_ar``.

MC-3 A set walk waits without end
---------------------------------

A set walk waits at a set until every fill and writeback entry of that set has
retired (SR-1 of the design review), but the cores keep allocating entries that
overlap. Trace (three lines, one command, no memory errors): core 1 misses on
B, and its fill goes to way 1. A write back by set starts and waits for that
fill. Core 0 misses on A, and its fill goes to way 0. A's fill returns, core 0
hits A and misses on C, evicting A, while B's fill is still out. B's fill
returns, core 1 hits B and misses on A, evicting B, while C's fill is out. The
walk has seen three new entries, each overlapping one already in flight, and
the pattern repeats. Fix: while a set walk waits at a set, a miss in that set
that needs a new entry waits (rule 9).

Testbench case MC-3: ``RAM_WAYS`` = 2. Memory answers reads after 20 cycles.
Core 0 streams reads of A, C, E, A, C, E and core 1 reads of B, D, B, D, all
misses in set 0x23, while you write ``MAINT_START`` = 0, ``MAINT_END`` =
0xFFFFF0 and ``MAINT_CMD`` = 0. ``MAINT_BUSY`` must fall while both streams
still run.

MC-4 A write hit to a line under maintenance writeback
------------------------------------------------------

A line written back by maintenance stays valid. If a hit did not park on the
matching writeback entry, a second writeback of the line could start.
Trace (``protocol_maintenance``): core 1 writes X (miss, fill, write hit).
A write back by set starts X's writeback and leaves X valid and clean. Core 0
write-hits X, and core 1 misses on Y and evicts X, so X is in two writeback
entries with two AWIDs, and memory may take the older data last. Fix: every
lookup that matches a writeback entry parks, hit or miss (rule 2).

Testbench case MC-4: ``RAM_WAYS`` = 2. Core 0 writes A. Hold ``mem_b``. Write
``MAINT_START`` = ``MAINT_END`` = A and ``MAINT_CMD`` = 0. Core 1 writes A with
other data. Core 0 reads C and D. Release ``mem_b``. Only one AW of A may be
outstanding at a time, and after a final write back of the whole cache memory
must hold core 1's data for A.

MC-5 A tag write meets a TA read of its row
-------------------------------------------

A read of a row on one tag port in the cycle in which the other port writes it
returns the old entry, and the write was forwarded only into the lane in TR.
Trace (``pipeline``): core 0 misses on A and core 1 misses on X, so fill F1 for
A (way 0) and fill F0 for X (way 1) are out, and core 1's next request, a read
of A, waits in its queue. F0 returns first, and its tag write wakes core 1's
read of X, which is issued with the read of A behind it. F1's last R beat
arrives one cycle later. F1's tag write takes port 0 in the cycle in which core
1's read of A is in TA and reads the row through port 1, so that read gets the
old, invalid entry, and F1 retires in the same cycle. In the next cycle the
lookup is in TR, where the write is no longer forwarded and no fill entry
matches. In HB it misses on A, which is valid in way 0, and allocates a second
copy. Other runs find the same gap with a dirty-set write: a lookup whose TA
read meets the write that sets dirty on a way later evicts that way as clean,
and the write is lost. Fix: a tag write is also forwarded into the lane whose
TA read falls in its cycle (specification, section Tag writes and forwarding).

Testbench case MC-5: ``RAM_WAYS`` = 2. Memory answers reads after a fixed
latency. Core 0 reads B. Core 1 reads B *n* cycles later, for every *n* from 0
to 23, one run each. Exactly one AR of B may appear on ``mem_ar``, and both
reads must return memory's B.

MC-6 A replay lets a younger request overtake
---------------------------------------------

The plan squashed the younger requests of a port only on a miss. Trace
(``pipeline``): core 0 writes X and misses, and its fill F0 is out. Core 1
reads X twice back to back. The first read matches F0 in TR, and in its HB
cycle F0 retires, so it replays. The second read is in TR in that cycle, gets
F0's tag write forwarded, reaches HB next, hits and is answered before the
first. Fix: every HB outcome other than taking the banks or holding for them
squashes the port's requests in TA and TR (rule 4).

Testbench case MC-6: ``RAM_WAYS`` = 2. Core 0 reads A, so A is cached. Core 1
reads B. Core 0 issues a read of B and then a read of A on the next cycle,
starting *n* cycles after core 1's read, for every *n* from 0 to 23, one run
each. Core 0's responses must come in request order with B's data first.

MC-7 Younger decisions replay an older request without end
----------------------------------------------------------

Ages were compared only between decisions taken in the same cycle (SR-3 of the
design review). Trace (``pipeline``): core 0's write of A is the oldest
request. On its first pass, core 1's younger write to A has missed one cycle
earlier and its allocation is pending, so core 0 replays. On its second pass
core 0 loses bank arbitration for two cycles, and in that time core 1's write,
now filled, sets dirty on A, so core 0 replays again. On its third pass core
1's write to clean B has set dirty one cycle earlier, and on its fourth core
1's read of C has missed one cycle earlier. Core 0 has yielded four times in a
row, past the model's bound of three, while core 1 is answered each time. Fix:
a set-changing decision is not taken while the other lane holds an older
request of the same set in TA, TR or HB (specification, section Tag writes and
forwarding). This also gives the order of MC-2 and makes the same-cycle rule of
SR-3 a special case.

Testbench case MC-7: ``RAM_WAYS`` = 2, memory answers reads after two cycles,
and DMA writes to the RAM ways take the group B banks (set 0x23 is odd) every
few cycles. Core 0 reads B and then writes A. Core 1 writes A, writes B and
reads C, starting *n* cycles after core 0, for every *n* from 0 to 12, one run
each. Core 0's write must be answered within the bound that the specification
gives for the oldest request.

MC-8 An uncached allocation is not seen one cycle behind
--------------------------------------------------------

An uncached read takes a fill entry and an uncached write a writeback entry,
and neither changes a tag, so neither has a pending register or a tag write
to forward. Trace (``pipeline_locked``): both ways hold locked lines and C is
uncached. Core 0's read of C is in HB in cycle 3 and takes fill entry F0.
Core 1's read of C is in TR in cycle 3, and its compare runs on the entry table
without F0. In cycle 4 it misses in HB and takes a second fill entry for C. With
writes instead of reads, the same timing would give two writeback entries of one
line under different AWIDs, which memory may complete in either order. Fix:
HB also compares its line with the fill and writeback entries allocated in the
previous cycle, which its TR compare could not see, and replays on a match.
Treating every allocation as a pending decision for one cycle is equivalent.

Testbench case MC-8: ``RAM_WAYS`` = 2, lock A, then lock B, so both cache ways
of set 0x23 are locked. Core 0 reads C. Core 1 reads C *n* cycles later, for
every *n* from 0 to 6, one run each. Each read must be fetched by its own AR,
so there are exactly two ARs of C and no AW, and both reads must return
memory's C. Repeat with core 0 and core 1 writing C with different data and
disjoint byte enables. The writes are never merged. There must be exactly two
AWs of C and no AR, the strobes of the first AW must be the byte enables of the
write answered first and those of the second AW the other write's, at most one
transaction of C may be outstanding, and memory must then hold the bytes of
both writes.

MC-9 A younger decision replays the oldest request after its replay
--------------------------------------------------------------------

After a replay from HB the oldest request is in no stage for one or two
cycles (the port queue rewinds, and a write may wait at the queue output),
so the age rule of MC-7 does not see it. A younger write of the other core
can set dirty in that window, and its tag write replays the oldest request
again when it comes back to HB. Trace (``pipeline_wait`` without the replay
marker, cycles counted from core 0's first request in Q): A and B are
resident and clean.

- Cycle 1: core 0 writes A. Cycle 2: core 0 reads A. Cycle 3: core 1 writes
  B.
- Cycle 4: core 0's write of A sets dirty in HB and is answered.
- Cycle 5: core 0's read of A, now the oldest request of its port, finds the
  dirty set of A pending in HB and is replayed. That tag write is done in the
  same cycle.
- Cycle 6: core 0's port queue is idle after the rewind. Core 1's write of B
  sets dirty in HB, since nothing of core 0 is in TA, TR or HB, and is
  answered. Core 1 then reads A, accepted in cycle 7.
- Cycles 7 and 8: core 0's read and then core 1's read are in TA on port 0,
  so B's tag write waits at the head of the queue.
- Cycle 9: core 0's read of A is in HB, B's tag write is still queued, and
  the read is replayed a second time, by the younger decision of cycle 6.

The run stops there with "the oldest request is replayed by a younger
decision". In the design the window also covers the cycles in which a core
write waits at the queue output, and up to three such writes add 3 x 36
cycles to the wait bound. Fix: the replay marker of each lane, which makes
the age rule count the replayed request in the cycle after the replay from
the HB registers and then at the port queue output until it enters TA.
With it, core 1's write of B replays in cycle 6 and is answered after core 0's
read.

Testbench case MC-9: the replay gap case, at the end of the ``aging`` run. The
model's own sequence does not reach the window in the RTL, because there the
dirty-set write of core 0's write of A is still staged or queued in the window
and replays core 1's write of B as well, so RTL without the marker passes it. The case instead replays the oldest request R of
one core by a write of the other core to R's set, keeps the tag write queue
busy with a write to another set, and then drives a younger clean write of
the other core to R's set into each of the one or two cycles after the
replay, on both lanes. R must be answered within 2 cycles of the same
trial with the younger write on another set. Release 1.0's RTL answers 4
cycles later at the first and the second cycle of the window (14 and 15
cycles against 10 and 11), and the RTL with the marker never later.

Plan mechanisms confirmed
-------------------------

With one mechanism of the plan switched off, the pipeline model reproduces
the plan review's cases:

- DR-1, without the pending registers: core 0 write-hits clean X, and core 0's
  own next request, one cycle behind, misses on another line and evicts X as
  clean, so the write is lost. The lane that made a pending decision must
  match it too.
- DR-3, without the wake-up compare: core 1's lookup of X matched fill F0 in
  TR, F0 retires in the HB cycle, and core 1 parks on it and is never woken.
- SR-3, without the same-cycle age rule (and without MC-7's rule): both cores
  miss on X in the same cycle, both replay, and they meet in HB again every
  three cycles.

Choices where the plan was silent
=================================

The models had to fix these points, and the RTL must follow them.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Id
     - Choice
   * - C-1
     - An uncached write (every cache way locked or RAM) is answered when its
       writeback entry is allocated. A B error then loses it, with the log and
       the interrupt only.
   * - C-2
     - An uncached read's fill entry holds the data until its own request
       replays and takes it. Other requests parked on that entry replay and
       fetch again.
   * - C-3
     - A preload whose fill gets an R error, or that finds every cache way
       locked, leaves the line unloaded, and the walk goes on. A walk parked
       on another request's failed fill goes on to its next line.
   * - C-4
     - An invalidate of a dirty line drops the data, and memory's copy is the
       line's value from then on.
   * - C-5
     - The hold of a fill read until the B of a writeback of the same line
       never triggers in the protocol model, because the lookup parks on the
       writeback entry first. It stays in the RTL as a guard and an assertion.
   * - C-6
     - Preload and lock always walks by address.
   * - C-7
     - An allocation always queues a tag write for its victim, even a victim
       that is already invalid, so that its pending register has an end.
   * - C-8
     - "The lane on port 0 has no lookup" means that its TA register is
       empty. A lane held in TA presents no read and reads in the cycle it
       advances.
   * - C-9
     - A read of a row that the other port writes in the same cycle returns
       the old entry.
   * - C-10
     - A replay enters TA two cycles after its HB cycle, since the port queue
       is idle for one cycle after the rewind. Requests woken by a fill enter
       TA in the cycle after the fill's tag write.
   * - C-11
     - Fill and writeback entries are taken lowest index first. The victim is
       the pseudo-LRU way if it is eligible, else another eligible way.
   * - C-12
     - The TR compare runs against the fill and writeback entries as they are
       in the TR cycle. An entry allocated by HB in that cycle is seen only by
       the check of MC-8.
   * - C-13
     - An uncached read that finds no free fill entry, or an uncached write
       that finds no free writeback entry, replays.
