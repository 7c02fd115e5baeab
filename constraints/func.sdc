# Functional mode constraints

source /opt/signoff/sdc.tcl

# Create the main clock
create_clock -name clk_l2 -period 12.8 [get_ports clk_l2]
set_clock_uncertainty -setup 0.384 [get_clocks clk_l2]
set_clock_uncertainty -hold 0.05 [get_clocks clk_l2]

# Create the ring clock
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate for variation and ageing
set_timing_derate -late -cell_delay 1.113
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# Derate the SRAM macros further
# Their only timing view is typical, so their delays carry 10% more on top of variation and ageing.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late -cell_delay 1.224 $sram_cells
set_timing_derate -early -cell_delay 0.855 $sram_cells

# Hold the test inputs
# Hold test_mode at 0 so that each reset reaches its flops through its synchroniser.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en at 0 so that flops capture functional data and the SRAM chip selects follow the logic.
set_case_analysis 0 [get_ports scan_en]

# Set port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Limit transitions
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# Budget the core ports
set l2_edge [at_mean_arrival clk_l2]
set core_inputs [get_ports -filter "direction == input" {core0_* core1_*}]
set core_outputs [get_ports -filter "direction == output" {core0_* core1_* core_irq}]
set_input_delay {*}$l2_edge -max 5.1 $core_inputs
set_input_delay {*}$l2_edge -min 0.0 $core_inputs
set_output_delay {*}$l2_edge -max 5.1 $core_outputs
set_output_delay {*}$l2_edge -min 0.0 $core_outputs

# Budget the DMA slave
set dma_inputs [get_ports -filter "direction == input" dma_*]
set dma_outputs [get_ports -filter "direction == output" dma_*]
set_input_delay {*}$l2_edge -max 6.4 $dma_inputs
set_input_delay {*}$l2_edge -min 0.0 $dma_inputs
set_output_delay {*}$l2_edge -max 6.4 $dma_outputs
set_output_delay {*}$l2_edge -min 0.0 $dma_outputs

# Budget the memory master
set mem_inputs [get_ports -filter "direction == input" mem_*]
set mem_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$l2_edge -max 5.8 $mem_inputs
set_input_delay {*}$l2_edge -min 0.0 $mem_inputs
set_output_delay {*}$l2_edge -max 5.8 $mem_outputs
set_output_delay {*}$l2_edge -min 0.0 $mem_outputs

# Budget the register ring
set ring_edge [at_mean_arrival clk_ring]
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$ring_edge -max 20.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 20.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# Budget the test ports, with chain 8 on the ring clock
set test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$l2_edge -max 5.1 $test_inputs
set_input_delay {*}$l2_edge -min 0.0 $test_inputs
set_output_delay {*}$l2_edge -max 5.1 $test_outputs
set_output_delay {*}$l2_edge -min 0.0 $test_outputs
set_input_delay {*}$ring_edge -max 5.1 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max 5.1 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[8]}]

# Bound the resets
set_input_delay {*}$l2_edge -max 5.1 [get_ports rst_l2_n]
set_input_delay {*}$l2_edge -min 0.0 [get_ports rst_l2_n]
set_input_delay {*}$ring_edge -max 5.1 [get_ports rst_ring_n]
set_input_delay {*}$ring_edge -min 0.0 [get_ports rst_ring_n]
# Both resets are asserted asynchronously and released through a synchroniser of their own clock,
# so only the release is bounded, to reach every first stage within one clk_l2 cycle.
set_max_delay 12.8 -ignore_clock_latency -from [get_ports {rst_l2_n rst_ring_n}]
# The release has no hold relation to either clock, which the synchroniser makes up for.
set_false_path -hold -from [get_ports {rst_l2_n rst_ring_n}]

# Bound the clock crossings
# The ring node reaches the register file by a request and acknowledge handshake with held data,
# and every flag is synchronised. One clk_l2 cycle keeps held data ahead of the flag that samples it.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_l2]
# The same bound holds on the acknowledge, the held response and the main reset state, which go
# back to the ring clock through synchronisers of their own.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_l2] -to [get_clocks clk_ring]
# Crossings have no hold relation, since the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_l2]
# Crossings into the ring clock have no hold relation either, for the same reason.
set_false_path -hold -from [get_clocks clk_l2] -to [get_clocks clk_ring]
