=========================
Kinabalu-L2C interface
=========================

Kinabalu-L2C (level and top module ``l2c``) is the shared level-2 memory of a
two-core DSP SoC. It holds 16 KB in four ways of 4 KB. Any number of ways, counted
from way 0, can be configured as addressable RAM, and the remaining ways form a
set-associative, write-back, write-allocate cache of a 16 MB external space with
16-byte lines. Two core ports and a DMA slave use the block, an AXI4 master fetches and
writes back lines, and a register ring on its own clock configures it.

Everything that a testbench needs to check the block at its ports and registers
is given here. How the block is built is described in *Kinabalu-L2C
specification*.

Clocks and conventions
======================

Every port except the ring is synchronous to ``clk_l2`` (12.8 ns). The ring
ports are synchronous to ``clk_ring`` (40 ns), which is asynchronous to
``clk_l2``. All resets are active low. A cycle count in this document is a count
of rising edges of the named clock. A request is *accepted* at the edge where
valid and ready are both sampled high. Every output is driven from a register, so
no output depends combinationally on an input.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_l2``
     - in
     - 1
     - Main clock. Cores, DMA and memory master.
   * - ``rst_l2_n``
     - in
     - 1
     - Reset of the ``clk_l2`` domain. Asserted asynchronously, released
       through a two-flop synchroniser.
   * - ``clk_ring``
     - in
     - 1
     - Ring clock. Only the ring node uses it.
   * - ``rst_ring_n``
     - in
     - 1
     - Reset of the ``clk_ring`` domain, handled like ``rst_l2_n``.
   * - ``test_mode``
     - in
     - 1
     - 0 in functional operation. 1 during scan shift and capture.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. 0 in functional operation.
   * - ``scan_in``
     - in
     - 9
     - Scan chain inputs. Chains 0 to 7 are on ``clk_l2``, chain 8 on
       ``clk_ring``.
   * - ``scan_out``
     - out
     - 9
     - Scan chain outputs. Tied low in the RTL until the chains are stitched.

Core ports
----------

There are two identical core ports, ``core0_`` and ``core1_``. Both are placed
on the west edge. The table uses ``corek_`` for either.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``corek_req_valid``
     - in
     - 1
     - A request is presented.
   * - ``corek_req_ready``
     - out
     - 1
     - The block can accept a request. Driven from a register.
   * - ``corek_req_addr``
     - in
     - 24
     - Byte address. Bits [3:0] are ignored, so every access is one
       16-byte line.
   * - ``corek_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``corek_req_be``
     - in
     - 16
     - Byte enables of a write. Bit *i* enables byte *i* of the line. Ignored
       for a read.
   * - ``corek_req_wdata``
     - in
     - 128
     - Write data. Byte *i* of the line is ``wdata[8i+7:8i]``.
   * - ``corek_rsp_valid``
     - out
     - 1
     - A response is delivered. High for one cycle per response. There is no
       back-pressure.
   * - ``corek_rsp_rdata``
     - out
     - 128
     - Read data, with the same byte order as ``wdata``.
   * - ``corek_rsp_error``
     - out
     - 1
     - The request failed. Valid together with ``rsp_valid``.
   * - ``core_irq``
     - out
     - 1
     - Level interrupt, shared by both cores. See `Interrupt`_.

DMA slave ports
---------------

The DMA slave is an AXI4 slave with 4-bit IDs, a 24-bit address and 64-bit data,
placed on the south edge. It has no ``AxLOCK``, ``AxCACHE``, ``AxPROT``,
``AxQOS``, region or user signals.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Channel
     - Dir
     - Signals
   * - Write address
     - in
     - ``dma_awvalid``, ``dma_awid[3:0]``, ``dma_awaddr[23:0]``,
       ``dma_awlen[7:0]``, ``dma_awsize[2:0]``, ``dma_awburst[1:0]``,
       and ``dma_awready`` out
   * - Write data
     - in
     - ``dma_wvalid``, ``dma_wdata[63:0]``, ``dma_wstrb[7:0]``,
       ``dma_wlast``, and ``dma_wready`` out
   * - Write response
     - out
     - ``dma_bvalid``, ``dma_bid[3:0]``, ``dma_bresp[1:0]``, and
       ``dma_bready`` in
   * - Read address
     - in
     - ``dma_arvalid``, ``dma_arid[3:0]``, ``dma_araddr[23:0]``,
       ``dma_arlen[7:0]``, ``dma_arsize[2:0]``, ``dma_arburst[1:0]``,
       and ``dma_arready`` out
   * - Read data
     - out
     - ``dma_rvalid``, ``dma_rid[3:0]``, ``dma_rdata[63:0]``,
       ``dma_rresp[1:0]``, ``dma_rlast``, and ``dma_rready`` in

Memory master ports
-------------------

The memory master is an AXI4 master with 3-bit IDs, a 32-bit address and 64-bit
data, placed on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Channel
     - Dir
     - Signals
   * - Write address
     - out
     - ``mem_awvalid``, ``mem_awid[2:0]``, ``mem_awaddr[31:0]``,
       ``mem_awlen[7:0]``, ``mem_awsize[2:0]``, ``mem_awburst[1:0]``,
       ``mem_awcache[3:0]``, ``mem_awprot[2:0]``, and ``mem_awready`` in
   * - Write data
     - out
     - ``mem_wvalid``, ``mem_wdata[63:0]``, ``mem_wstrb[7:0]``,
       ``mem_wlast``, and ``mem_wready`` in
   * - Write response
     - in
     - ``mem_bvalid``, ``mem_bid[2:0]``, ``mem_bresp[1:0]``, and
       ``mem_bready`` out
   * - Read address
     - out
     - ``mem_arvalid``, ``mem_arid[2:0]``, ``mem_araddr[31:0]``,
       ``mem_arlen[7:0]``, ``mem_arsize[2:0]``, ``mem_arburst[1:0]``,
       ``mem_arcache[3:0]``, ``mem_arprot[2:0]``, and ``mem_arready`` in
   * - Read data
     - in
     - ``mem_rvalid``, ``mem_rid[2:0]``, ``mem_rdata[63:0]``,
       ``mem_rresp[1:0]``, ``mem_rlast``, and ``mem_rready`` out

Ring ports
----------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - A flit arrives. Sampled on ``clk_ring``.
   * - ``ring_in_flit``
     - in
     - 16
     - Incoming flit.
   * - ``ring_out_valid``
     - out
     - 1
     - A flit leaves. Driven on ``clk_ring``.
   * - ``ring_out_flit``
     - out
     - 16
     - Outgoing flit.

Parameter
---------

``BUFFER_ENTRIES`` (6 in this design, accepted 2 to 6) sets the depth of the fill
buffer and of the writeback buffer. It is readable in ``L2_ID``, and it bounds
the outstanding transactions of the memory master.

Address map
===========

A core or DMA address is a 24-bit byte address. For a cacheable address the
fields are tag [23:12], set [11:4] and word [3:2]. The top 16 KB of the space is
the RAM window, and everything below it is cacheable.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Range
     - Use
   * - ``0x000000`` to ``0xFFBFFF``
     - Cacheable. Reaches external memory at ``{MEM_BASE, addr[23:0]}``.
   * - ``0xFFC000`` to ``0xFFCFFF``
     - RAM window, way 0
   * - ``0xFFD000`` to ``0xFFDFFF``
     - RAM window, way 1
   * - ``0xFFE000`` to ``0xFFEFFF``
     - RAM window, way 2
   * - ``0xFFF000`` to ``0xFFFFFF``
     - RAM window, way 3

In the window, ``addr[13:12]`` selects the way and ``addr[11:0]`` the byte in
it. Way *w* accepts window accesses only while it is in RAM mode and not being
converted, which is the case for *w* < ``L2_STATUS.RAM_WAYS_ACTIVE``. A window
access to any other way is an error. The content of a way is undefined when it
enters RAM mode and after ``rst_l2_n``, so software must write the window before
it reads it.

Core requests
=============

Handshake
---------

A core presents a request by raising ``corek_req_valid``. It must keep valid
high, with address, write, byte enables and data unchanged, until the request is
accepted. ``corek_req_ready`` can fall in any cycle, and the core must not
assume a queue depth. While ``rst_l2_n`` is asserted, and until the tag clear
after reset has ended (``L2_STATUS.INIT_DONE``), ready is low.

Each accepted request gets exactly one response on ``corek_rsp_valid``.
Responses on one port come back in the order in which that port's requests were
accepted. There is no ordering between the two ports, except as described in
`Where requests meet`_. The core must take every response in the cycle it is
delivered.

Reads and writes
----------------

A read returns the whole line. A write changes the bytes whose enable is set and
leaves the others unchanged. A write with no byte enabled is an ordinary write
that changes no data (it can still allocate a line). For a write response,
``rsp_rdata`` carries no meaning. For every error response ``rsp_rdata`` is 0.

A write is visible to every request that is accepted, on either core port or the
DMA slave, after the write's response has been delivered.

Cacheable accesses allocate on a miss for reads and writes alike. The line is
fetched from external memory, written into the chosen way, and the access then
completes as a hit. A dirty line is written back when it is evicted or by a
maintenance command. The victim is chosen by a pseudo-LRU tree among the eligible
ways. A way is eligible when it is in cache mode, not locked, not converting and
not waiting for the first access to the line just filled into it. Which eligible
way is chosen is left to the design, and the testbench must not depend on it.

When every cache way of a set is locked or in RAM mode (this includes
``RAM_WAYS`` = 4), a cacheable access to that set is served without allocation.
A read fetches the line and answers from the fill buffer. A write is sent to
memory as a partial line with its byte enables, and the response is delivered
when the write has been handed to the writeback buffer, before the memory's B
response.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Response and effect
   * - Window access to a way that does not accept window accesses (cache mode,
       or converting in either direction)
     - ``rsp_error`` = 1. No data is read or written.
   * - A lookup finds bad tag parity on any entry of its set that takes part in
       the hit compare
     - ``rsp_error`` = 1. A read returns 0, a write is dropped. No fill or
       writeback is started. Every bad entry of the set is invalidated and
       never written back. ``IRQ_STATUS.PARITY`` is set and ``PARITY_LOG`` is
       updated. See `Parity errors`_.
   * - The fill of the request's line ends with ``RRESP`` other than OKAY on
       either beat
     - ``rsp_error`` = 1 for the request that missed and for every request that
       was waiting for that fill. Reads return 0, writes are dropped. The line
       stays invalid and no bank is written. ``IRQ_STATUS.MEM_READ_ERROR`` is
       set and ``MEM_ERROR_LOG`` is updated.
   * - A writeback ends with ``BRESP`` other than OKAY
     - No core response is affected. The line's data is lost. After a write
       back's B error the line stays valid and clean, so reads return its data
       until it is evicted and memory's data after.
       ``IRQ_STATUS.MEM_WRITE_ERROR`` is set and ``MEM_ERROR_LOG`` is updated.

Requests of the same port that follow a failed request are served normally.

Latency
-------

Latency is counted from the edge at which a request is accepted to the edge at
which its ``rsp_valid`` is sampled high, with no contention from the other
requesters.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Access
     - Limit (cycles)
     - Design (cycles)
   * - Cache hit
     - 7
     - 6
   * - RAM window hit
     - 5
     - 4

The window figure holds when no earlier request of the same port is still in
flight, because a window access waits until every earlier cacheable request of
its port has taken its banks. A miss takes the fill time of the external memory
on top, and every later request of the same port waits for it.

Under contention, while every request in flight hits, no fill or writeback is
in flight and no maintenance command or conversion runs, the oldest outstanding
request of a port gets its response within the bounds below, whatever the other
core and the DMA do. The wait counts from the later of the request's acceptance
and the response to the previous request of its port.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Oldest request of a port
     - Bound (cycles)
   * - Read
     - 99
   * - Write, including its wait in the port queue while more than three tag
       writes are queued
     - 97

A request that a lane has sent back to its queue stays in sight of the age rule
until it enters the pipeline again, so a younger request of the other port
cannot replay it in that time. The specification derives both bounds.

A window access that is the only request of its port in flight gets its
response within 8 cycles while no command runs.

The banks are shared by age. A requester waits for its banks at most the cycles
below, counted from the cycle in which it asks for them. The exception is a lookup that has found a parity error, which
keeps the banks it was granted while it waits to report the error.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Requester
     - Bound (cycles)
   * - Core request after its tag lookup, DMA beat, while a maintenance command
       runs
     - 4
   * - Core request after its tag lookup, DMA beat, otherwise
     - 3, and 2 while no fill is in flight
   * - Fill write of a line (the lowest fill entry whose line is complete)
     - 3

Throughput
----------

Each of the eight banks serves one 32-bit word per cycle. A core access uses the
four banks of one bank group for one cycle. Group A holds the even sets and
group B the odd sets (``addr[4]`` = 0 and 1). When core 0 streams line reads
that hit in one group and core 1 streams line reads that hit in the other, the
block moves eight words per cycle (one line per port per cycle). Writes that hit
dirty lines reach the same rate. Two cores that use the same group
share its banks and reach four words per cycle together.

A write that hits a clean line must set the line's dirty bit through a tag
write. Each such write needs one lookup and one tag write from the same tag
ports, so when both cores stream writes to clean lines they reach half the peak
rate, four words per cycle together.

The rates of this section are steady-state rates. A stream also pays the
pipeline's fill and drain once, so its average is a little lower: 400 writes to
clean lines from each core averaged 3.96 words per cycle from the first request
to the last response (``workload`` run, run r32).

Misses are paced by the cores, not by the memory master. The master can issue
one read every two cycles and one writeback every three, but each core port has
at most one miss outstanding, and the younger requests of the port wait until
the miss has been answered. Let *L* be the cycles that memory waits after
accepting an AR before it offers the first R beat, with beats on consecutive
cycles. A read miss then holds its port for 11 + *L* cycles: two from HB to the
AR handshake, 1 + *L* to the first beat and one to the second, one in the read
data register at the pins, one for the bank write, one for the staged tag write,
one to wake the request into TA, two from TA to HB, and one because the next
request of the port follows the replay by a cycle. Both cores together reach
2 / (11 + *L*) lines per cycle. A miss with a valid victim also queues the
victim's invalidation, and at small *L* the fill's own tag write is then still
queued when the woken request reaches HB, so the request passes TA to HB once
more, four cycles. The bound for misses that evict dirty lines is therefore
2 / (15 + *L*), and it holds for their writebacks too, one per miss.

The ``memerr`` run of the testbench ends with these streams. It sends 256 misses from each core over
64 sets of its own bank group and measures from the 32nd to the 480th response
of both cores together. It fails when a figure falls below its bound by more
than one line per core in that window. Memory accepts every address and data
beat at once.

.. list-table::
   :header-rows: 1
   :widths: 34 10 18 18 20

   * - Stream
     - *L*
     - Lines per cycle
     - Bound
     - Window (cycles)
   * - Read misses
     - 0
     - 0.1818
     - 0.1818
     - 2,464
   * - Misses that evict dirty lines (fills and writebacks each)
     - 0
     - 0.1333
     - 0.1333
     - 3,360
   * - Read misses
     - 12
     - 0.0870
     - 0.0870
     - 5,152
   * - Misses that evict dirty lines (fills and writebacks each)
     - 12
     - 0.0870
     - 0.0741
     - 5,152

At 12 cycles of latency the extra pass of an evicting miss is hidden, because
the tag writes have drained by the time the fill arrives. The DMA slave reaches
only the RAM window and makes no misses. A core miss holds one fill entry, and
its dirty victim one writeback entry until the B response, so
``BUFFER_ENTRIES`` does not limit these streams. The other entries serve
preloads, maintenance walks and uncached writes. The maintenance engine issues
one step at a time, so a preload fetches at most one line every three cycles,
while write backs and uncached writes can reach the master's limit of 0.33
writebacks per cycle. With memory answering at once, a preload of 256 missing
lines fetched 0.3333 lines per cycle and a write back of 256 dirty lines sent
0.3333 writebacks per cycle (``memerr`` run, run r32).

At 78.125 MHz one line per cycle is 1.25 GB/s. With a memory that answers at
once, the cores need 227 MB/s of 16-byte reads, or 167 MB/s of reads together
with 167 MB/s of writes when every miss evicts a dirty line. The chip's memory
controller must accept an AR every two cycles and a writeback every three
without stalling the master, and every cycle of its read latency lengthens each
core's miss by one cycle. At 12 cycles (154 ns) the cores get 109 MB/s of
reads and, when they evict dirty lines, 109 MB/s of writes.

Parity errors
-------------

Every tag entry carries even parity. Parity is checked on the entries of the ways
that take part in the hit compare (cache ways, and ways that are being converted
to RAM) each time a lookup or a maintenance walk reads them, whatever the entry's
valid bit says. Entries of RAM ways are not checked.

Each lookup or walk step that finds one or more bad entries is one report. A
report invalidates every bad entry of the set through a tag write, sets
``IRQ_STATUS.PARITY``, increments ``PARITY_LOG.COUNT`` by one (saturating at
255), and records the set and the lowest-numbered bad way in ``PARITY_LOG``.
When both lookup lanes report in the same cycle, lane 0 (core 0) is logged first
and lane 1 in the next cycle. A walk step that reports writes nothing back and
gives no core error. When both cores look up the same set in the same cycle,
only the older request gets the error. The other is retried and finds the entry
already invalid.

The testbench injects upsets through its model of the tag macro. Each tag macro
``m`` (0 or 1) holds way ``2m`` in data bits [15:0] and way ``2m+1`` in bits
[31:16] of row ``set``. An entry is:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 15
     - PARITY
     - XOR of bits 14 to 0, so that the 16 bits have even parity
   * - 14
     - LOCK
     - Line is locked and never evicted
   * - 13
     - DIRTY
     - Line differs from external memory
   * - 12
     - VALID
     - Entry holds a line
   * - 11:0
     - TAG
     - ``addr[23:12]`` of the line

Cleared entries are all zero.

DMA slave
=========

The DMA slave reaches the RAM window only. It serves INCR bursts of up to 256
beats and FIXED and WRAP bursts of up to 16, with sizes of 1, 2, 4 and 8 bytes, including narrow and
unaligned transfers as AXI4 defines them. A 64-bit beat uses two banks of one
group for one cycle, so the slave moves at most one beat per cycle.

The response of a burst is decided once, when the slave starts to serve it, and
applies to every beat:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Burst
     - Response
   * - Address outside the RAM window
     - DECERR
   * - In the window, with ``AxSIZE`` above 3, ``AxBURST`` = 3, or a WRAP length
       other than 2, 4, 8 or 16 beats
     - SLVERR
   * - In the window, to a way that does not accept window accesses at that time
     - SLVERR
   * - Otherwise
     - OKAY

A read burst with an error returns ``len + 1`` beats of data 0 with the error
code and ``RLAST`` on the last. A write burst with an error takes all of its W
beats, writes nothing and answers B with the error. EXOKAY is never returned.

The slave holds one write address and one read address, and serves one burst at
a time, alternating between reads and writes when both are waiting. Responses of
each direction return in the order of acceptance, so ``BID`` and ``RID`` follow
the order of ``AWID`` and ``ARID``. ``dma_wready`` stays low until the burst's
address has been accepted and its service has started. A write's B response is
sent after its last beat has been written to the banks. ``dma_awready`` and
``dma_arready`` are low until the tag clear after reset has ended.

A burst must stay within AXI4's rules (no 4 KB boundary crossed, an aligned WRAP
start). The outcome of any other burst that breaks them is not specified.

Memory master
=============

The memory master carries three kinds of transaction. Each is one burst of two
8-byte beats.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Transaction
     - Channels and values
   * - Line fill
     - AR with ``ARID`` = fill entry (0 to ``BUFFER_ENTRIES`` - 1)
   * - Writeback of a dirty line
     - AW with ``AWID`` = writeback entry, two W beats with ``WSTRB`` = 0xFF
   * - Uncached partial write
     - AW with ``AWID`` = writeback entry, two W beats whose ``WSTRB`` are the
       request's byte enables (bits 7 to 0 on beat 0, 15 to 8 on beat 1). A
       beat without strobes is still sent.

Every request has ``AxADDR`` = ``{MEM_BASE, addr[23:4], 4'h0}``, ``AxLEN`` = 1,
``AxSIZE`` = 3, ``AxBURST`` = INCR, ``AxCACHE`` = ``4'b0011`` and ``AxPROT`` =
``3'b000``. Beat 0 carries bytes 0 to 7 of the line. ``WLAST`` is set on beat 1.
The W beats follow the order of the AW requests.

At most ``BUFFER_ENTRIES`` reads and ``BUFFER_ENTRIES`` writes are outstanding.
At most one transaction to any one line is outstanding at a time, and a fill of
a line that is being written back is not issued before that write's B response.
The master accepts R beats of different IDs interleaved and in any order.
``mem_rready`` and ``mem_bready`` are sampled high from the fourth rising edge of
``clk_l2`` after ``rst_l2_n`` rises until the next reset. Only misses, evictions, uncached writes and maintenance commands cause
transactions. The master issues nothing after reset until the first of these.

``MEM_BASE`` applies to requests presented after the ring write that changes it.
Change it only while the cache holds no dirty line and no miss is in flight.
Lines already cached keep their data until they are evicted, so invalidate the
cache around a change.

Register ring
=============

Frames
------

The ring carries 16-bit flits on ``clk_ring`` with no back-pressure. A frame is
three flits on consecutive cycles with valid high: a header, then
``data[31:16]``, then ``data[15:0]``.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Header bits
     - Request (read or write)
     - Response
   * - [15:14]
     - Kind: 01 read, 10 write
     - Kind: 11
   * - [13:8]
     - Hop count
     - [13:12] status (00 OK, 01 ERROR, 10 BUSY), [11:8] zero
   * - [7:0]
     - Register index
     - Register index of the request

The data flits of a read request carry no meaning. The data flits of a response
carry the register value for a read and the request's data as sent for a write. They are
0 in an in-place response, in an ERROR response to a read, and in an ERROR
response caused by a reset of the ``clk_l2`` domain.

Node behaviour
--------------

The node forwards every flit one ``clk_ring`` cycle after it arrives, unless it
acts on the frame or the flit has to wait. A flit waits behind a response that
the node is sending, and a header waits while the node's output is inside a
frame, so a frame cut short upstream still ends with valid low at the output
before the next frame starts.

- A request with a hop count above 0 is forwarded with the count reduced by one.
  Responses, and headers of kind 00, are forwarded unchanged.
- A request with hop count 0 is for this node. While the ``clk_l2`` domain is in
  reset, the node turns it into an ERROR response in place. While another
  request is in service, it turns it into a BUSY response in place. An in-place
  response keeps the frame's slots and carries data 0.
- Otherwise the node consumes the frame (no flits leave in its slots), performs
  the access in the ``clk_l2`` domain and sends the response frame as soon as
  its output is between frames. Flits that arrive while the response is being
  sent wait in a three-flit queue and leave in order after it.
- A request for this node whose valid drops before its third flit is dropped
  without a response. Flits of other frames are forwarded as they arrive.

The node serves one request at a time. Software must wait for a response before
it sends the next request to the node, or accept BUSY.

Registers
=========

Registers are 32 bits wide and are addressed by an 8-bit index. Reserved bits
read 0 and ignore writes. A read or write of an index not listed, and a write to
a read-only register, gets status ERROR and changes nothing. Every register is
in the ``clk_l2`` domain and is reset by ``rst_l2_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - Index
     - Name
     - Access
     - Reset value
   * - 0x00
     - ``L2_ID``
     - RO
     - ``0x4C32_0601`` (with ``BUFFER_ENTRIES`` = 6)
   * - 0x01
     - ``L2_MODE``
     - RW
     - ``0x0000_0000``
   * - 0x02
     - ``L2_STATUS``
     - RO
     - ``0x0000_0000`` during the tag clear, then ``0x0000_0001``
   * - 0x03
     - ``MEM_BASE``
     - RW
     - ``0x0000_0080``
   * - 0x04
     - ``MAINT_START``
     - RW
     - ``0x0000_0000``
   * - 0x05
     - ``MAINT_END``
     - RW
     - ``0x0000_0000``
   * - 0x06
     - ``MAINT_CMD``
     - RW
     - ``0x0000_0000``
   * - 0x07
     - ``IRQ_STATUS``
     - RW1C
     - ``0x0000_0000``
   * - 0x08
     - ``IRQ_ENABLE``
     - RW
     - ``0x0000_0007``
   * - 0x09
     - ``PARITY_LOG``
     - RO
     - ``0x0000_0000``
   * - 0x0A
     - ``MEM_ERROR_LOG``
     - RO
     - ``0x0000_0000``

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 18 10 24 48

   * - Register
     - Bits
     - Field
     - Description
   * - ``L2_ID``
     - 31:16
     - ID
     - ``0x4C32``
   * -
     - 15:8
     - ENTRIES
     - ``BUFFER_ENTRIES``
   * -
     - 7:0
     - VERSION
     - ``0x01``
   * - ``L2_MODE``
     - 2:0
     - RAM_WAYS
     - Number of ways, from way 0, that are RAM (0 to 4). A write is a
       command. A write of 5 to 7 gets ERROR and changes nothing. A read
       returns the last value written without error.
   * - ``L2_STATUS``
     - 0
     - INIT_DONE
     - The tag clear after reset has ended.
   * -
     - 1
     - CONVERTING
     - A way conversion is running.
   * -
     - 2
     - MAINT_BUSY
     - A maintenance command is running.
   * -
     - 3
     - COMMAND_PENDING
     - A command is queued and not yet taken by the cache.
   * -
     - 6:4
     - RAM_WAYS_ACTIVE
     - Number of ways that accept window accesses now.
   * - ``MEM_BASE``
     - 7:0
     - BASE
     - Bits [31:24] of every memory master address.
   * - ``MAINT_START``
     - 23:4
     - FIRST_LINE
     - First line of the maintenance range.
   * - ``MAINT_END``
     - 23:4
     - LAST_LINE
     - Last line of the range, inclusive.
   * - ``MAINT_CMD``
     - 1:0
     - COMMAND
     - 0 write back, 1 invalidate, 2 write back and invalidate, 3 preload
       and lock. A write is a command. A read returns the last command
       written without error.
   * - ``IRQ_STATUS``
     - 0
     - PARITY
     - A parity error was reported.
   * -
     - 1
     - MEM_READ_ERROR
     - A fill ended with an error response.
   * -
     - 2
     - MEM_WRITE_ERROR
     - A writeback ended with an error response.
   * -
     - 3
     - MAINT_DONE
     - A maintenance command completed.
   * - ``IRQ_ENABLE``
     - 3:0
     - ENABLE
     - One enable per ``IRQ_STATUS`` bit.
   * - ``PARITY_LOG``
     - 7:0
     - SET
     - Set of the latest report.
   * -
     - 9:8
     - WAY
     - Lowest bad way of the latest report.
   * -
     - 23:16
     - COUNT
     - Number of reports, saturating at 255.
   * -
     - 31
     - VALID
     - At least one report since reset.
   * - ``MEM_ERROR_LOG``
     - 0
     - WRITE
     - 1 for a B error, 0 for an R error.
   * -
     - 23:4
     - LINE
     - ``addr[23:4]`` of the failed transaction.
   * -
     - 30:29
     - RESP
     - The error response code, that of the first failing beat.
   * -
     - 31
     - VALID
     - At least one memory error since reset.

``IRQ_STATUS`` bits are set by their events and cleared by writing 1. An event
in the same cycle as a clear of its bit leaves the bit set. ``MEM_ERROR_LOG``
holds the latest error. If a read error and a write error are reported in the
same cycle, the write error is logged and both status bits are set.
``PARITY_LOG`` and ``MEM_ERROR_LOG`` are cleared only by ``rst_l2_n``.

Interrupt
---------

``core_irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, registered, so it follows
a change of either register by one ``clk_l2`` cycle. It stays high until
software clears the status bits or the enables. ``MAINT_DONE`` is disabled after
reset.

Commands
========

A write of ``L2_MODE`` or of ``MAINT_CMD`` is a command. The register file holds
one command. A command is taken by the cache when the tag clear after reset has
ended and no maintenance command or way conversion is running. The ring response
to the write is sent when the command has been queued, not when it completes.
A command write gets status ERROR and is dropped when:

- another command is already queued,
- it writes ``L2_MODE`` while a way conversion is running,
- it writes ``MAINT_CMD`` while a maintenance command is running,
- it writes ``RAM_WAYS`` with a value above 4.

A mode write during maintenance, or a maintenance command during a conversion,
waits in the queue. A write of ``MAINT_START`` or ``MAINT_END`` while a
maintenance command is queued gets ERROR, because the queued command uses those
registers. After the cache has taken the command, you can write the range for
the next one.

A command is complete when ``COMMAND_PENDING``, ``CONVERTING`` and
``MAINT_BUSY`` all read 0 after the write's response. ``COMMAND_PENDING``
falls in the cycle in which ``CONVERTING`` or ``MAINT_BUSY`` rises, so polling
never sees all three at 0 while the command is unfinished.

Core traffic and DMA traffic continue while a command runs.

Maintenance
-----------

A maintenance command acts on the lines from ``MAINT_START`` to ``MAINT_END``
inclusive. Lines in the RAM window are skipped. When ``MAINT_END`` is below
``MAINT_START``, the command acts on no line and completes at once.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Code
     - Command
     - Effect on each line of the range that is in the cache
   * - 0
     - Write back
     - A dirty line is written to memory and stays valid, clean and with its
       lock.
   * - 1
     - Invalidate
     - The line is invalidated and its lock cleared. Dirty data is discarded.
   * - 2
     - Write back and invalidate
     - A dirty line is written to memory. Then the line is invalidated and its
       lock cleared.
   * - 3
     - Preload and lock
     - A line that is present is locked. A missing line is fetched and locked.
       When every cache way of the set is locked or in RAM mode, or the fill
       gets an error, the line is left unloaded. A way that is busy only for a
       while is waited for.

Commands 0 to 2 walk the range line by line when it holds at most 1,024 lines,
and walk the 256 sets otherwise. Command 3 always walks line by line. A command
completes, with ``MAINT_BUSY`` falling and ``IRQ_STATUS.MAINT_DONE`` set, after
every one of its writebacks has had its B response.

Way conversion
--------------

A write of ``RAM_WAYS`` changes the split between RAM and cache.

When ``RAM_WAYS`` rises, the ways that become RAM stop taking new lines at once.
The cache then writes back every dirty line of those ways and invalidates them.
Lines in those ways can still hit until this is done for their set. Window
accesses and DMA bursts to the converting ways get an error until the conversion
ends, and ``RAM_WAYS_ACTIVE`` keeps the old value until then.

When ``RAM_WAYS`` falls, the ways that leave RAM refuse window accesses from the
cycle in which the cache takes the command, and ``RAM_WAYS_ACTIVE`` shows the
new value from then. The ways start to take lines after every window access and
DMA burst to them that was already admitted has finished. Their former RAM
content is lost.

A write of the value already in force is a command that completes at once.

Where requests meet
===================

Every core access is performed on its four banks in one cycle, and every DMA
beat on its two banks in one cycle. Accesses by different requesters to the same
data therefore take effect whole and one after the other. Where the table says
that the order is free, the testbench must accept any order of the accesses that
were in flight together, and never a mix of two accesses within one line or
beat.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Both cores read one line in the same cycle
     - Both get the same data. On a miss, exactly one fill is issued, and the
       second request waits for it and then hits.
   * - Both cores write one line in the same cycle
     - Both writes take effect, one after the other. The order is free.
   * - One core reads and the other writes one line in the same cycle
     - The read returns the whole line either before or after the write. The
       order is free.
   * - Both cores access different lines of one set in the same cycle
     - Both complete. If both miss, the older request allocates first and the
       other is retried (on a tie, core 0 is older). A victim is never the way
       that an older request of the other core hits. Only latency is affected.
   * - A core and the DMA access one word in the same cycle
     - The core access and the DMA beat take effect one after the other. The
       order is free.
   * - A core window access and a DMA access to the same word
     - As above. The order is free.
   * - A DMA read burst and a DMA write burst to the same word
     - The bursts are served one after the other, in either order.
   * - A fill and a write to the line being filled
     - The write waits for the fill and is applied after it, so the fill never
       overwrites written bytes.
   * - Two uncached writes to one line (every cache way of its set locked or
       in RAM mode)
     - Never merged. Each goes to memory as its own AW with its own byte
       enables. The later write is answered and sent only after the earlier
       write's B response, so the AWs of the line follow the order of the
       responses. Which port goes first is free.
   * - Two uncached reads of one line
     - Each read is fetched by its own AR. The later one waits until the
       earlier one's data has arrived, and both return memory's line.
   * - Requests of both cores that each need a fill or writeback entry (a
       miss, an uncached read or an uncached write) in one cycle, with one
       entry free
     - One request takes the entry and the other waits until another entry
       is free. Both complete, and every uncached write reaches memory. Only
       latency is affected.
   * - A read or write to a line that is being written back
     - The request waits for the write's B response. A line that was evicted
       then misses and is fetched again. A line that maintenance wrote back
       stays valid and then hits.
   * - Misses of both cores in a set with no eligible way
     - Ways are allocated in the order of the requests' age, so neither core
       is starved. Only latency is affected.
   * - A maintenance command and a miss on a line in its range
     - The command acts on each line at one point between being taken and
       completing, and the core access falls before or after that point. The
       order is free. The result is exact only for lines that no requester
       touches while the command runs.
   * - A ring write of ``L2_MODE`` or ``MAINT_CMD`` and core traffic
     - Core traffic is not stopped. The point at which the cache takes the
       command is free relative to core requests. Window accesses to the
       affected ways switch from one outcome to the other once per port.
   * - A DMA burst to a way while it converts
     - The burst's response is fixed when its service starts. An admitted burst
       completes with OKAY, and a way leaving RAM starts to take lines only
       after it. A burst started while the way is converting gets SLVERR.
   * - A parity error found by a lookup, including one on the entry that a
       miss would have evicted
     - The access gets an error, allocates nothing and chooses no victim. The
       bad entry is invalidated without writeback.
   * - A parity error found by a maintenance walk
     - The entry is invalidated without writeback and reported. No core
       response is affected.
   * - A memory error on a fill with requests waiting for it
     - Every waiting request gets an error, as in `Errors`_.
   * - Two set-changing decisions (allocation, dirty set, lock) on one set in
       one cycle
     - The older request's decision stands and the other request is retried.
       Only latency is affected.

Resets
======

The two resets are asserted asynchronously and released through a two-flop
synchroniser in their own domain. The logic behind a reset is out of reset from
the second rising edge of its clock after the reset input rises, so the third
rising edge is the first at which a port can take a transfer. No port accepts a
transfer while the logic behind it is in reset. While the ``clk_l2`` domain is
in reset, every ``core*``, ``dma_`` and ``mem_`` valid and ready output is low
and ``core_irq`` is low. While the ``clk_ring`` domain is in reset,
``ring_out_valid`` is low. The outputs take these values as soon as the reset
input falls. A monitor that samples them at a clock edge can still see the
previous values at an edge that coincides with the fall, and sees the reset
values at every later edge while the reset is held. In a zero-delay simulation,
change a reset between clock edges, because at a change in the same time step
as an edge, what a monitor samples depends on the order of events.

``rst_l2_n`` alone
   Every register returns to its reset value, so every way is in cache mode, and
   every tag entry is cleared. Dirty lines are lost without
   writeback, and outstanding core requests, DMA bursts and memory transactions
   are abandoned without a response. The cores, the DMA fabric and the memory
   controller must therefore be reset with it. After release the block clears
   the 256 tag rows in 256 cycles. Core ready, ``dma_awready`` and
   ``dma_arready`` rise when the clear ends, within 300 ``clk_l2`` cycles of
   ``rst_l2_n`` rising (about 259 by design). Commands that arrive in the
   meantime wait. The ring node answers every request for it with ERROR while
   it sees the ``clk_l2`` domain in reset. A request already in service gets
   ERROR too, unless its access had completed before the reset, in which case
   it can get its normal response. The node sees the reset through a
   synchroniser. Its view lags the assertion by up to three ``clk_ring``
   cycles and the release by up to 145.6 ns (two ``clk_l2`` and three
   ``clk_ring`` cycles), and a request that arrives in either interval can get
   either outcome. An ERROR answer can come in place or as a separate response
   frame. Register accesses work again once the node sees the release, before
   the tag clear has ended.

``rst_ring_n`` alone
   The ring node returns to idle, flits in it are lost and ``ring_out_valid`` is
   low. Registers, cache contents and ``clk_l2`` traffic are not affected. A
   request that was in service may or may not take effect, and no response is
   sent for it. After the release the node drops the flits of a frame that is in
   progress, and of frames that follow it back to back, until ``ring_in_valid``
   is low for a cycle, so such frames are lost whole.

Both together
   The effects of both apply.

Minimum lengths
---------------

Each reset must be held low for at least the length below, measured from the
falling to the rising edge of the pin. The length covers its own synchroniser,
the other domain's view of it, and a full round trip of the ring handshake, so
a ring access cut by either reset never takes effect later. The specification
derives the figures. Each count is rounded up to whole cycles of its clock, so
holding the reset for either count is enough.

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

In functional operation ``test_mode`` and ``scan_en`` are 0. For scan,
``test_mode`` is 1, both clocks run at 50 ns, and ``scan_en`` is 1 while the
chains shift. With ``test_mode`` at 1 the reset inputs drive the flops directly,
without the synchronisers. While ``scan_en`` is 1, every SRAM chip select is
held inactive, so shifting never changes memory contents. The block has eight
chains on ``clk_l2`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one on
``clk_ring`` (index 8). The chain lengths are fixed when the chains are
stitched after floorplanning. Until then ``scan_out`` is tied low.
