# Fill and final database of l2c

source [file join [file dirname [info script]] common.tcl]
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
read_views
read_db [file join $flow_dir 10_eco.odb]

# Fill the rows
# Plain fill cells only, because decap cells added after routing can break spacing to wires.
set fill_masters {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
filler_placement $fill_masters
check_placement -verbose

# Connect supplies of every cell, fill included
global_connect

# Report
report_design_area
set fill_count 0
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] in $fill_masters} {
        incr fill_count
    }
}
puts "finish: $fill_count fill cells"

save_stage 11_finish
write_def [file join $flow_dir $design\_final.def]
