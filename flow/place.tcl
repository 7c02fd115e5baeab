# Global placement and legalisation of l2c

source [file join [file dirname [info script]] common.tcl]
open_stage 5_pdn
set report_dir [file join $flow_dir reports]
file mkdir $report_dir
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_estimates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check the macros before placing around them
set grid [[ord::get_db_tech] getManufacturingGrid]
lassign [keepout_box] keep_x0 keep_y0 keep_x1 keep_y1
set die [$block getDieArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend faults "$name at ($x, $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "$name reaches outside the die"
    }
    if {[$box xMax] > round($keep_x0 * $dbu) && [$box yMax] > round($keep_y0 * $dbu)} {
        lappend faults "$name reaches into the keep-out"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
foreach fault $faults {
    puts "place: $fault"
}
if {[llength $faults] > 0} {
    error "place: [llength $faults] macro faults"
}
puts "place: [llength $macros] macros fixed, on the grid, inside the die and apart"

# Place once for the scan order
global_placement -density $place_density -pad_left $pad_left -pad_right $pad_right

# Stitch the chains by location, then go on from there with timing
source [file join [file dirname [info script]] scan.tcl]
scan_stitch

# Buffer every switching port. Clock ports and the ports that case analysis
# holds get none, and the later repairs keep these buffers.
set instances_before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
puts "place: [expr {[llength [$block getInsts]] - $instances_before}] port buffers added"

# Place again with timing
global_placement -incremental -timing_driven -density $place_density \
    -pad_left $pad_left -pad_right $pad_right

# Put each port buffer beside its pin. The placer leaves a buffer between a
# far register and its pin anywhere along the way, and the repair keeps port
# buffers as they are, so its long wire to the pin would stay unbuffered.
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[[$inst getMaster] getName] ni $port_buffer_masters} {
        continue
    }
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, round($core_x0 * $dbu)), round(($core_x1 - 10) * $dbu))}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, round($core_y0 * $dbu)), round(($core_y1 - 10) * $dbu))}]
    $inst setLocation $x $y
    incr moved
}
puts "place: $moved port buffers moved beside their pins"

# Buffer long and heavily loaded nets. Keep a tenth of each slew and load
# limit in hand for what routing adds.
# Case analysis holds scan_en and test_mode constant in both modes, and repair
# leaves such nets alone, so they are freed for this repair and held again
# before timing.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
read_constraints

# Legalise, with a free site each side of the cells that break npc.2 when
# abutted
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
check_placement -verbose -report_file_name [file join $report_dir 6_place_check.rpt]
puts "place: legal, check_placement found nothing"

# Join the supply pins of the new buffers and stop on any supply pin left
# without a net of its kind
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {[incr open_supplies] <= 10} {
                puts "place: [$inst getName]/[[$iterm getMTerm] getName] has no $kind net"
            }
        }
    }
}
if {$open_supplies > 0} {
    error "place: $open_supplies supply pins not connected"
}
puts "place: every supply pin on its net"

# Check that the grid reaches every supply pin
check_power_grid -net VDD
check_power_grid -net VSS

# Report the slow corner
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > [file join $report_dir 6_place_timing.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $report_dir 6_place_electrical.rpt]
puts [format "place: worst setup slack %.3f ns, total negative slack %.3f ns" \
    [worst_slack -max] [total_negative_slack -max]]

# Stop on an unconstrained endpoint or a port without a delay. Unclocked pins
# are left out, because port 1 of each data macro has its clock tied low.
set setup_report [file join $report_dir 6_place_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks > $setup_report
if {[file size $setup_report] > 0} {
    error "place: the constraints leave gaps, see $setup_report"
}
puts "place: every endpoint and port constrained"

save_stage 6_place
write_def [file join $flow_dir ${design}_placed.def]
write_verilog [file join $flow_dir ${design}_placed.v]
