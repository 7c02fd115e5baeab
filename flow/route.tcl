# Routing of l2c

source [file join [file dirname [info script]] common.tcl]
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set report_dir [file join $flow_dir reports]
file mkdir $report_dir

# Read the views of both corners, slow first
set fast_liberty_files $::env(FAST_LIBERTY_FILES)
set read_files {}
foreach lib [concat $liberty_files $fast_liberty_files] {
    if {$lib ni $read_files} {
        read_liberty $lib
        lappend read_files $lib
    }
}
read_db [file join $flow_dir 8_cts.odb]

# Time both modes at both corners on the built tree
set ::clock_tree_built 1
set modes [list func $sdc_file shift $::env(SHIFT_SDC)]
foreach {mode file} $modes {
    read_sdc -mode $mode $file
}
foreach {mode file} $modes {
    define_scene ${mode}_slow -mode $mode -liberty $liberty_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty_files
}
set_mode func

set_dont_use $dont_use

# Estimate wires with values fitted to the slow corner's extraction of a routed run
# The LEF's values give half the capacitance that extraction finds, and a tree built on them came
# out 70% later once routed. Clock wires take the trunk rule's double width on met3 and met4.
set layer_values {
    met1 1.63e-3 1.80e-4
    met2 1.65e-3 1.65e-4
    met3 1.78e-4 1.81e-4
    met4 1.80e-4 1.57e-4
}
foreach {layer resistance capacitance} $layer_values {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach via {mcon via via2 via3} {
    set_layer_rc -via $via -resistance 6.1e-3
}
set_wire_rc -signal -layer met2
set_wire_rc -clock -resistance 1.2e-4 -capacitance 1.9e-4
set_placement_padding -masters $padded_masters -left 1 -right 1

# Add met3 tracks along the middle of each row
# The straps' via stacks put a met3 pad on every rail, and a trunk held to double spacing on the
# regular tracks, which lie 1.02 um from a rail, must step over to met4 at each strap. A row's
# middle clears the pads on both rails by the rule's spacing.
set block [ord::get_db_block]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set first_middle [expr {[$row_box yMin] % $row_height + $row_height / 2}]
set middles [expr {([[$block getDieArea] yMax] - $first_middle) / $row_height + 1}]
set met3_grid [$block findTrackGrid [[$block getTech] findLayer met3]]
$met3_grid addGridPatternY $first_middle $middles $row_height
puts "route: $middles met3 tracks added at row middles, from y [expr {$first_middle / 1000.0}] um"

# Route globally, signals on met1 to met4 and trunks on met3 and met4
set_routing_layers -signal $signal_layers -clock $clock_layers
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets [$net getName]
    }
}
puts "route: [llength $trunk_nets] trunk nets on $clock_layers"
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
    source $::env(ROUTE_HOOK)
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file [file join $report_dir 9_groute_overflow.rpt]
estimate_parasitics -global_routing
report_check_types -max_delay -min_delay
report_tns

# Repair what the global routes changed
# Case analysis holds scan_en and test_mode constant, so they are freed for the slew repair and
# constrained again for the timing repair.
global_route -start_incremental
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode func
repair_design
foreach {mode file} $modes {
    read_sdc -mode $mode $file
}
set_mode func
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental

# Protect inputs from long wires with diodes
# The SRAM LEFs carry a gate area on every input, so nets into the macros are judged too.
set diode_master sky130_fd_sc_hd__diode_2
repair_antennas $diode_master -ratio_margin 30
detailed_placement
check_placement -verbose
estimate_parasitics -global_routing
report_check_types -max_delay -min_delay -max_slew -max_capacitance
report_tns
save_stage 9_groute

# Route in detail
detailed_route -output_drc [file join $report_dir 9_route_drc.rpt] -verbose 1

# Repair antennas that the detailed wires left, then route those nets again
set antenna_rounds 2
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file [file join $report_dir 9_route_antenna.rpt]]
    puts "route: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} {
        break
    }
    repair_antennas $diode_master -ratio_margin 30
    detailed_placement
    detailed_route -output_drc [file join $report_dir 9_route_drc.rpt] -verbose 1
}

# Report on extracted wires at the slow corner
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES).max.calibre -for_timing
report_check_types -max_delay -min_delay -max_slew -max_capacitance
report_tns
report_design_area
puts "route: [check_antennas] antenna violations after routing"
puts [format "route: setup %.3f ns, hold %.3f ns, setup TNS %.2f ns" \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
set markers 0
set drc_report [open [file join $report_dir 9_route_drc.rpt]]
foreach line [split [read $drc_report] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $drc_report
puts "route: $markers router markers left"

save_stage 9_route
