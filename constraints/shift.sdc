# Scan shift constraints

source /opt/signoff/sdc.tcl

# Create the main clock at the shift rate
create_clock -name clk_l2 -period 50.0 [get_ports clk_l2]
set_clock_uncertainty -setup 1.5 [get_clocks clk_l2]
set_clock_uncertainty -hold 0.05 [get_clocks clk_l2]

# Create the ring clock at the shift rate
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.5 [get_clocks clk_ring]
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
# Hold test_mode at 1 so that the reset ports drive every flop directly and the tester controls them.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en at 1 so that every chain shifts, the clock gates are open and the SRAMs are deselected.
set_case_analysis 1 [get_ports scan_en]

# Set port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Limit transitions
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# Budget the ports on the main clock
set l2_edge [at_mean_arrival clk_l2]
set l2_inputs [get_ports -filter "direction == input" {core0_* core1_* dma_* mem_* test_mode scan_en}]
set l2_outputs [get_ports -filter "direction == output" {core0_* core1_* core_irq dma_* mem_*}]
set_input_delay {*}$l2_edge -max 20.0 $l2_inputs
set_input_delay {*}$l2_edge -min 0.0 $l2_inputs
set_output_delay {*}$l2_edge -max 20.0 $l2_outputs
set_output_delay {*}$l2_edge -min 0.0 $l2_outputs

# Budget the ports on the ring clock
set ring_edge [at_mean_arrival clk_ring]
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$ring_edge -max 20.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 20.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# Budget scan chains 0 to 7 on the main clock
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$l2_edge -max 20.0 $chain_inputs
set_input_delay {*}$l2_edge -min 0.0 $chain_inputs
set_output_delay {*}$l2_edge -max 20.0 $chain_outputs
set_output_delay {*}$l2_edge -min 0.0 $chain_outputs

# Budget scan chain 8 on the ring clock
set_input_delay {*}$ring_edge -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[8]}]

# Bound the resets
set_input_delay {*}$l2_edge -max 20.0 [get_ports rst_l2_n]
set_input_delay {*}$l2_edge -min 0.0 [get_ports rst_l2_n]
set_input_delay {*}$ring_edge -max 20.0 [get_ports rst_ring_n]
set_input_delay {*}$ring_edge -min 0.0 [get_ports rst_ring_n]
# The tester holds both resets still while the chains shift, so a release only has to settle
# within one shift cycle.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {rst_l2_n rst_ring_n}]
# A reset that stands still during shift has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_l2_n rst_ring_n}]

# Bound the clock crossings
# The functional crossings stay in the netlist in shift. The bound of the functional mode is kept,
# because the handshake and synchronisers do not change with the mode.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_l2]
# The same bound holds on paths back to the ring clock.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_l2] -to [get_clocks clk_ring]
# The two clocks come from separate tester channels with no defined phase, so crossings have no hold relation.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_l2]
# Crossings into the ring clock have no hold relation either, for the same reason.
set_false_path -hold -from [get_clocks clk_l2] -to [get_clocks clk_ring]
