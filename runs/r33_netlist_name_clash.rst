r33: a cell and a net of one name
=================================

Run r33 was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of commit c524894,
with an empty home folder, the first layout of the mended RTL of RV-1 to RV-6 with the root
buffer split. It was stopped in the DRC deck, because the fault below and RW-1, which the
review of the changed rules found meanwhile, both called for a new layout.

Seven groups could not read the routed netlist::

    ERROR rtl          0 of 1 items passed, 21 s
            error run: yosys exited with 1: .../layout/final.v:200998: ERROR: Cannot add cell
            `\clkbuf_0_clk_l2_half' because a signal with the same name was already created ...
    ERROR structure, equiv, crossings, power, ir, gatesim: the same
    FAIL  parasitics   0 of 3 items passed, 299 s
            fail ss_100C_1v60: 1 of 71445 loaded nets have no or partial parasitics (unrouted or
            open?): clkbuf_0_clk_l2_half

The tree stage named the second inverter of the split root buffer and the net before it alike.
The layout tools keep cells and nets apart, but a Verilog reader does not. They are now named
``..._second`` and ``..._between``. Every other group that ran passed: bench, coverage, mutants,
slack, electrical, clocks, routing, placement, macros, grid, antenna, corners, constraints and
LVS, with 45 of 45 slack items and 16 of 16 clock items.
