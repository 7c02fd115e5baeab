include = ["signoff/l2c.limits.toml", "signoff/l2c.power.toml"]
design = "build/eco/replay_age/design.json"
patience = 3

[files]
synth = "build/eco/replay_age/synth/l2c.v"
def = "build/eco/replay_age/flow/l2c_final.def"
gds = "build/eco/replay_age/flow/l2c.gds"

# The ECO starts from the routed layout of release 1.0 and keeps what the chip's abstract of 1.0 holds
[frozen]
start = "build/flow/l2c_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = """the ECO changes logic (4 flags and their compares), so netlist and logic change; it takes the fill out, \
places the new cells and repairs their nets, and fills again, so placement and base layers change; it adds 4 \
sinks to one clk_l2 leaf, so the clock tree changes; ports, pins, pin order and outline are kept, so the chip's \
abstract of release 1.0 stays valid"""

# Planned size of the ECO: about 100 marker cells, 2 joining gates and inverters, 20 copies of local
# clock gates and the buffers of the repairs on the new wires; the 38 leaf buffers behind late local
# gates are removed
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 40

# The interface's bound for the oldest read under contention
[[goal]]
figure = "bench_max_worst_wait_cycles"
max = 99

# Graded kit copies, written by scripts/grade_kit.py
[[corner]]
name = "ss_100C_1v60"
lib = "build/kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"

[[corner]]
name = "tt_025C_1v80"
lib = "build/kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"

[[corner]]
name = "ff_n40C_1v95"
lib = "build/kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The macros have a typical view only, used at every corner with its own derate
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/kit/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["build/eco/replay_age/src/tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/kit/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["build/eco/replay_age/src/tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.macro_pin]]
name = ["u_cache.u_banks.g_bank*.u_data.u_macro/addr0*", "u_cache.u_banks.g_bank*.u_data.u_macro/wmask0*",
        "u_cache.u_banks.g_bank*.u_data.u_macro/addr1*", "u_cache.u_tags.g_macro*.u_tag.u_macro/addr0*",
        "u_cache.u_tags.g_macro*.u_tag.u_macro/wmask0*", "u_cache.u_tags.g_macro*.u_tag.u_macro/addr1*"]
reason = "the SRAM views limit these inputs to a 0.04 ns transition that no cell of the kit drives; they are held to the 0.75 ns of the constraints instead"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[power]
mode = "func"
workload = "test=workload,seed=2"

# Fixed AXI4 fields of the memory master
[[allow]]
what = "constant_output"
names = ["mem_arburst", "mem_arlen", "mem_arsize", "mem_arcache", "mem_arprot",
         "mem_awburst", "mem_awlen", "mem_awsize", "mem_awcache", "mem_awprot"]
reason = "every memory transaction is one INCR burst of two 8-byte beats, normal non-cacheable bufferable and unprivileged, so these fields never change"

# Inputs that the design does not need
[[allow]]
what = "unread_input"
names = ["core0_req_addr[0]", "core0_req_addr[1]", "core0_req_addr[2]", "core0_req_addr[3]",
         "core1_req_addr[0]", "core1_req_addr[1]", "core1_req_addr[2]", "core1_req_addr[3]", "dma_wlast"]
reason = "core requests address whole 16-byte lines, so the byte offset is ignored; a DMA write burst ends on its length, and WLAST is only checked by the testbench's protocol assertions"

# Ring crossing between clk_ring and clk_l2
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_flag", "u_ring_target.acknowledge_flag"]
reason = "request and acknowledge flags of the ring handshake, each through a two-stage synchroniser in the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_data", "u_ring_node.request_index", "u_ring_node.request_write"]
reason = "the held request of the ring node, loaded only while the handshake is idle and read in clk_l2 after the synchronised request flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring_target.response_data", "u_ring_target.response_error"]
reason = "the held response of the register side, read by the ring node after the synchronised acknowledge flag"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_l2_n"]
to = ["u_l2_reset.stage1", "u_l2_reset.stage2"]
reason = "asynchronous assertion and synchronous release of the clk_l2 reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "asynchronous assertion and synchronous release of the clk_ring reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_l2_reset.stage2"]
reason = "the ring node sees the clk_l2 reset through its own synchroniser, so it can answer frames with an error while the register side is in reset"
