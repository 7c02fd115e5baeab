r05: writeback allocation staged after HB
=========================================

After r03 the global-route paths still failed on 78 clk_l2 endpoints, 61 of them the line
registers of the writeback buffer (``u_wb.line``), reached from lane 0's ``use_kept`` through the
whole HB decision and 2.5 ns of long-wire buffers. Nothing there needs to happen in HB: the
decision only has to claim an entry, and the entry's line, strobes, data and state can load one
cycle later from registers. The RTL was changed so that HB loads per-entry take flags and small
stage registers, and the late choice between the request's, the victim's and the maintenance
line moved behind the stage register, so HB drives two select bits in place of 40 line bits. The
TR compare against writeback lines now reads a local copy of each line, which the placer can
keep near the lanes, and a new tag entry takes its parity from a per-way parity computed beside
the compare instead of after the way mux.

=====================================  ==================  ==================
Figure                                 before (r03 RTL)    after (commit 15a5341)
=====================================  ==================  ==================
synthesized cells                      36,203              37,656
registers                              7,676               8,204
placement WNS / TNS (ns)               -0.526 / -2.397     +0.360 / 0
global route WNS / TNS (ns)            -1.030 / -12.815    +0.035 / 0
failing clk_l2 endpoints at global rt  78                  0
overflow (final table)                 9                   0
=====================================  ==================  ==================

Both columns use the flow as it stood after the port buffers and the ``scan_en`` repair were
added to placement, so the "before" figures differ slightly from r03. Four other changes were
tried and measured worse at global route (fill-buffer allocation staging, a set-walk bank row
taken from the lane's operation, both together, and kept copies of every HB stage register) and
were not kept. The testbench passes every run, with unchanged figures (hit 6 cycles, RAM hit 4,
8.0 words per cycle), and the synthesized netlist is proved equal to the RTL. An uncached
partial-line write now reaches the memory master one cycle later; nothing else changes at the
ports.

The margin is thin and moves with the netlist: over 14 netlists of this work the global-route
slack ranged from +0.05 to -1.6 ns, because synthesis trades every spare picosecond for area.
The tightest endpoints are bank 2's ``din0`` (+0.03 ns), ``mem_wstrb[7]`` (+0.10 ns) and the TR
compare against writeback lines (+0.14 ns). Clock tree, routing, hold and the other corners were
not run on this netlist.
