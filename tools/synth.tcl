# Synthesis of l2c

# Read the command line: output folder, graded kit, buffer entries, threads, RTL files
lassign $argv out_dir kit_dir buffer_entries threads
set rtl_files [lrange $argv 4 end]
if {![llength $rtl_files]} {
    puts stderr "usage: gatesyn tools/synth.tcl OUT_DIR KIT_DIR BUFFER_ENTRIES THREADS RTL_FILES.."
    exit 2
}
file mkdir $out_dir/reports
set_thread_count $threads
puts "synth: BUFFER_ENTRIES=$buffer_entries, [llength $rtl_files] RTL files, $threads threads"

# Read the slow corner first, since the first library sets the units
read_liberty $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit_dir/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Read the technology and cell views, so wires are estimated without a wire load model
set cell_views $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef -tech $cell_views/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $cell_views/lef/sky130_fd_sc_hd.lef
read_lef -library $kit_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef -library $kit_dir/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Bar probe, power-domain, scan and enable flop cells
# Scan flops stay out because the flow swaps flops for their scan twins after the floorplan.
# Enable flops stay out too: their scan twin (sedfxtp) needs about 0.96 ns of setup at the slow
# corner, against about 0.5 ns for a plain scan flop behind a mux.
set_dont_use {sky130_fd_sc_hd__probe* *lpflow* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*}

# Keep registers by name and value for the equivalence check and sign-off's RTL comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {rst_l2_n rst_ring_n}

# Read the RTL
read_rtl -top l2c -parameter BUFFER_ENTRIES=$buffer_entries {*}$rtl_files
link_design l2c

# Keep every instantiated clock gate, also one whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *.u_cell]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Time ports from the register clock edge, as sign-off counts the budgets
set_clock_latency 0.0 [all_clocks]

# Aim 5% past the sign-off derates, to leave room for what placement and routing lose
set_layout_estimate -figures {derate 0.05}

# Map at the constraint clock, with stages for the equivalence checker
synthesize -effort high -stages $out_dir/stages

# Write reports
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 -digits 3 > $out_dir/reports/paths.txt
report_wns -digits 3 > $out_dir/reports/wns.txt
report_tns -digits 3 > $out_dir/reports/tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/electrical.txt
write_register_record $out_dir/reports/registers.tsv

# Write the netlist
write_netlist $out_dir/l2c.v
report_results
