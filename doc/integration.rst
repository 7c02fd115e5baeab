=================================
Kinabalu-L2C integration notes
=================================

Kinabalu-L2C is delivered as one hard block, ``l2c``, for sky130hd. It is
closed flat with its ten SRAM macros inside, so you place it as a single macro
and connect its pins, clocks, resets, supply and scan chains. What the ports do
is specified in *Kinabalu-L2C interface*, and the budgets behind the figures
here are derived in *Kinabalu-L2C specification*.

Every figure below is measured on the routed database of run r39, the sign-off
run of release 1.3, unless it names another run. Figures that rest on the
typical-only SRAM timing views or on the assumed 6 mW for each SRAM are
estimates.

Release 1.3
===========

Release 1.3 is a new layout of the mended RTL, built by the whole flow. It keeps
the outline and keep-out of the earlier releases and each pin's edge and range,
but the place of each pin within its range follows the new netlist, so you take
release 1.3's abstract in place of the older one (the pin table below is written
from it). What changes for you:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Release 1.2
     - Release 1.3
     - Run
   * - Pin places within their ranges
     - those of run r34
     - new, see the pin table
     - r39
   * - ``clk_l2`` insertion delay and skew, slow corner
     - 3.148 and 0.556 ns
     - 3.162 and 0.504 ns
     - r34, r39
   * - Setup and hold slack, worst of modes and corners
     - +0.526 and +0.101 ns
     - +0.827 and +0.077 ns
     - r34, r39
   * - Two uncached writes of both cores with one writeback entry free
     - one write can be lost
     - both reach memory
     - ``maint`` run

Release 1.3 also mends these faults of release 1.2, seen at the ports: two
uncached reads could share the last fill entry, a core request could ask for
banks at the lowest age long after the allocation queue had emptied, and a miss
held for its victim's banks could lose its turn to a younger miss.
*Kinabalu-L2C design review* lists each with its case. The wait bounds,
latencies and rates of *Kinabalu-L2C interface* are those of release 1.2, and
the bank wait of 4 cycles while a maintenance command runs now holds (RW-3).
Releases 1.2 (``v1.2``), 1.1 (``v1.1``) and 1.0 (``v1.0``) stay available and
build at their own commits.

Views
=====

``make views`` builds every view from a clean checkout and places them in
``build/views/``. The timing model and the parasitics are written for each of
the three corners, named ``ss_100C_1v60``, ``tt_025C_1v80`` and
``ff_n40C_1v95``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - File
     - Contents
   * - GDS
     - ``l2c.gds``
     - Layout with the standard cells and SRAM macros merged in
   * - LEF
     - ``l2c.lef``
     - Abstract for chip placement and routing
   * - Liberty
     - ``l2c_<corner>.lib``
     - Timing model of the top, one for each corner
   * - Netlist
     - ``l2c.v``
     - Gate-level netlist with the macros as instances, fill cells removed
   * - SPEF
     - ``l2c_<corner>.spef``
     - Extracted parasitics of the routed block, one for each corner
   * - SDC
     - ``l2c_func.sdc``, ``l2c_shift.sdc``
     - The block's constraints in each mode, written by the timing tool on the
       routed layout, with the port budgets resolved to their reference pins

``l2c.gds`` is a byte-for-byte copy of the GDS that the sign-off command judged.
The views rule compares the copy with the original and writes its SHA-256
digest to ``l2c.gds.sha256`` beside it, and ``make view-checks`` compares it
again with the GDS that the sign-off configuration names. You can check a
delivered copy with ``sha256sum -c l2c.gds.sha256`` in its folder.

Outline and keep-out
====================

The block is a rectangle of 3,373.64 um by 2,248.99 um (7,587,283 um2), fixed at
RTL freeze by 45% utilization. The keep-out for the chip's process and
temperature monitor and its analog routing is the square from (2,923.84,
1,799.19) um to (3,373.64, 2,248.99) um at the northeast corner, 449.80 um on a
side. The block places no shape there on any layer, and the abstract has no
obstruction there, so you may route the monitor's signals through it.

Signals route on met1 to met4 inside the block. Met5 carries only the block's
power straps. Do not route chip signals over the block.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Edge
     - Pins
     - Placement
   * - West
     - ``core0_*``, ``core1_*``, ``core_irq``
     - Within the band between the macro rows
   * - South
     - ``dma_*``, ``clk_l2``, ``rst_l2_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - The gap of about 360 um in the middle of the south edge
   * - East
     - ``mem_*``
     - The part of the edge below the northeast macro
   * - North
     - ``ring_*``, ``clk_ring``, ``rst_ring_n``
     - The gap in the middle of the north edge

The tables below are generated from the abstract by ``make pin-table``.

.. include:: pin_table.rst

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - ``func``
     - ``shift``
     - Relation
   * - ``clk_l2``
     - 12.8 ns
     - 50 ns
     - Cores, DMA fabric and memory controller must be synchronous to it.
   * - ``clk_ring``
     - 40 ns
     - 50 ns
     - Asynchronous to ``clk_l2``. The ring's other nodes run on it.

The ``clk_l2`` tree inside the block is rooted at the pin in the middle of the
south edge. Its targets are at most 3.5 ns of insertion delay and at most 0.6 ns
of skew at the slow corner, over the flops and the macro clock pins together.
The table gives the routed tree with extracted parasitics (``make clock-check``,
and the same script with each corner's views), and the mean arrival at the port
registers as the sign-off command measures it.

.. list-table::
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - Corner
     - Insertion delay (ns)
     - Skew (ns)
     - Mean arrival at port registers (ns)
     - Port register skew (ns)
   * - ``ss_100C_1v60``
     - 3.162
     - 0.504
     - 2.817
     - 0.268
   * - ``tt_025C_1v80``
     - 1.785
     - 0.289
     - 1.615
     - 0.143
   * - ``ff_n40C_1v95``
     - 1.236
     - 0.229
     - 1.111
     - 0.104

The Liberty models give the clock insertion delay for your clock balancing.
The abstract gives both clock pins ``USE CLOCK``. Drive them with a transition
of at most 0.5 ns. ``clk_ring`` reaches
its port registers at 1.07 ns on average at the slow corner, with 0.01 ns of
skew.

Port timing
===========

The block meets its timing with the external delays below, counted from the
mean clock arrival at the block's port registers. Every port path starts or
ends at a register beside its pin, with no logic after an output register.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Ports
     - Input delay
     - Output delay
     - Left inside the block
   * - ``core*``
     - 5.1 ns
     - 5.1 ns
     - 7.3 ns
   * - ``dma_*``
     - 6.4 ns
     - 6.4 ns
     - 6.0 ns
   * - ``mem_*``
     - 5.8 ns
     - 5.8 ns
     - 6.6 ns
   * - ``ring_*``
     - 20 ns
     - 20 ns
     - 18.8 ns (on ``clk_ring``)

Inputs are assumed to be driven by the equivalent of a
``sky130_fd_sc_hd__buf_4``, and every output to see a load of 20 fF. If your
wiring to a neighbour is longer than that load allows, add a repeater outside
the block and take its delay from the neighbour's side of the budget.

With these budgets the routed block has +0.827 ns of setup slack at the slow
corner and +0.077 ns of hold slack at the fast corner in the ``func`` mode, and
its worst output paths leave +1.682 ns of setup at the slow corner and
+0.290 ns of hold at the fast corner. The
timing models agree with the block's own timing on every port but the two
clocks, at each corner, within 10 ps where they are optimistic and 50 ps where
they are pessimistic (``make view-checks``). The setup and hold checks and the
clock-to-output arcs of the models carry the block's late and early derates of
cells and nets. Give the ``l2c`` cell a derate of 1.0 when you derate the chip,
to avoid applying them twice.

Resets
======

Both resets are active low, asserted asynchronously and released through a
synchroniser inside the block, so you may release them at any time. Hold each
reset for at least the length in the table below.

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

Both clocks must run while a reset is asserted. The memory controller and the
DMA fabric must be reset together with ``rst_l2_n``, as AXI requires, and the
cores must treat it as the end of every outstanding request. A reset of
``clk_ring`` alone leaves the block's configuration and cache as they are. After
``rst_l2_n`` the block clears its tags for 256 cycles and keeps every ready low
until then.

Supply
======

The supply nets are ``VDD`` and ``VSS``, and their pins are the met5 straps,
which run east-west across the whole width. The block's grid also has met1
followpins and met4 straps beside the macros. Connect every met5 strap at both
its west and its east end. The straps north of the keep-out's lower edge
end at the keep-out and take their supply from the west end only.

Each rail has 41 met5 straps in the abstract, which marks them as the ports of
``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``). Met5 is obstructed only
between the straps, so you can join the straps and route nothing else on met5
over the block.

On the testbench's workload the block draws 132.1 mW (an estimate, with 6 mW
for each SRAM macro), and its own static drop is 0.466% on ``VDD`` and
0.472% on ``VSS``, with the supply at the strap ends as above,
against the 3% of each rail. The drops of the chip grid and of the block add, so
the chip grid must deliver the supply at the strap ends within the chip's own
share of the drop budget.

Test
====

In functional operation tie ``test_mode`` and ``scan_en`` low. For scan, drive
``test_mode`` high, both clocks at 50 ns, and ``scan_en`` high while shifting.
The SRAM chip selects are held inactive during shift. With ``test_mode`` high
the reset pins drive the flops directly, so control them from the tester.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0 to 7
     - ``clk_l2``
     - 1,019 or 1,020 each, 8,157 in all
     - ``scan_in[k]`` to ``scan_out[k]``
   * - 8
     - ``clk_ring``
     - 136
     - ``scan_in[8]`` to ``scan_out[8]``

Each clock's flops are ordered along a Hilbert curve over the die and cut into
equal chains, so neighbouring flops in a chain are placed near each other. Each
synchroniser's first stage is followed at once by its second stage, and no
chain ends on a first stage. ``make scan-sim`` shifts every chain of the routed
netlist and checks every flop's position in it.

Gate-level simulation
=====================

The netlist simulates with the kit's Verilog cell models (``primitives.v`` and
``sky130_fd_sc_hd.v`` with ``FUNCTIONAL`` defined) in an event-driven
four-state simulator, with zero delay or with ``UNIT_DELAY`` set to ``#1``.
``make gate-workload`` runs the testbench's workload run in this way.

Do not use these models in Verilator. Verilator 5.046 turns the kit's flip-flop
primitives into level-sensitive blocking assignments that run in its own order
when the clock changes, and a unit delay on them does not help. A flip-flop can
then take the value that another flip-flop took at the same edge, so a chain of
flops on one clock may shift through several stages at once. In the testbench
both stages of the ring request synchroniser (``u_ring_target.u_request_sync``)
and the acknowledge flag behind them change at one ``clk_l2`` edge. The register
access is then never started, its held response is never loaded, and the first
register read over the ring after reset returns a frame with zero data. If you
need Verilator, replace the kit's flip-flop cells with models that update on the
clock edge through nonblocking assignments. The sign-off's own gate-level runs
do this with models built from the Liberty files, and the testbench passes on
them.

Limits assumed of neighbours
============================

- The cores hold a request stable until it is accepted and take every response
  in the cycle it arrives. The block has no back-pressure on responses.
- The DMA fabric follows AXI4 and addresses only the RAM window. Bursts do not
  cross 4 KB and WRAP bursts are aligned.
- The memory controller follows AXI4, returns exactly two beats per read and one
  response per write, and may reorder and interleave responses of different
  IDs. The block's ``rready`` and ``bready`` are sampled high from the fourth
  rising edge of ``clk_l2`` after ``rst_l2_n`` rises until the next reset.
- The ring master sends one request at a time to the block's node and waits for
  the response, and keeps the three flits of a frame on consecutive cycles.

Known limits
============

- Timing at every corner rests on the SRAMs' typical-only views with their own
  derate, and power and drop on 6 mW for each SRAM, so those figures are
  estimates.
- The timing models were compared with the block's own timing only at the
  conditions they were written for (ideal input transition, 20 fF on outputs).
  At 100 fF on an output they read up to 0.30 ns pessimistic for the latest
  arrival and 0.19 ns optimistic for the earliest, as measured on the layouts
  of releases 1.0 and 1.1 and not again on those of releases 1.2 and 1.3.
- The abstract gives each pin the gate and diffusion antenna areas of the cells
  on its net, but no partial metal areas.
- Under contention the wait of a port's oldest request is bounded by the
  derivation in *Kinabalu-L2C specification*: 99 cycles for a read and 97 for
  a write. The pipeline model checks
  the marker's rule at its own size, not the figures, and the testbench
  measured 13 at most (run r39).
- An address walk step on a set with a bad entry reports the entry and skips
  its own line, so a preload can leave the line unloaded and a write back can
  leave it dirty (*Kinabalu-L2C design review*, RW-2).
- Do not run the netlist in Verilator with the kit's cell models (see
  Gate-level simulation).
