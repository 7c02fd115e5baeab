# Kinabalu-L2C, level l2c: the specification's limits
kind = "block"
kit = "sky130hd"
# Ceiling at twice the estimate of about 37,000 cells, since synthesis settings alone move the count by half
cells = 74000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0

[timing]
max_slew_ns = 0.75

[[timing.clock]]
name = "clk_l2"
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.384]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "core*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[[goal]]
figure = "bench_bank_words_per_cycle"
min = 7.9

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

[[goal]]
figure = "bench_ram_hit_latency_cycles"
max = 5

# Outline fixed at RTL freeze by 45% utilization, 3,373.64 um by 2,248.99 um
[[goal]]
figure = "die_area_um2"
min = 7587200
max = 7587300
