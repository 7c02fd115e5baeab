# Latest branches of clk_l2 to mend

set target $::env(MEND_TARGET)
set margin $::env(MEND_MARGIN)

# Read the layout and the slow corner
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Take extracted wires where there are some, else estimate them from the placement
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
    # Values fitted to the slow corner's extraction, as the layout stages estimate with them
    foreach {layer resistance capacitance} {
        met1 1.63e-3 1.80e-4
        met2 1.65e-3 1.65e-4
        met3 1.78e-4 1.81e-4
        met4 1.80e-4 1.57e-4
    } {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -resistance 1.2e-4 -capacitance 1.9e-4
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "clock_mends: $::env(CHECK_DEF), wires $parasitics"

# Arrival of the rising edge at each flop, midway between its early and late arrival with their
# derates, as the clock check takes it
proc sink_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        error "clock_mends: [get_full_name $pin] has no arrival of clk_l2"
    }
    return [expr {($late + $early) / 2.0}]
}

proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            return $pin
        }
    }
    return [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
}

# Mark the tree cells above the clock pins of the SRAMs, whose data inputs have the least setup
# margin, so that no mend makes their clock earlier
set above_macros {}
set macro_masters {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend macro_masters [[$instance getMaster] getName]
    }
}
foreach macro [concat {*}[lmap master [lsort -unique $macro_masters] {get_cells -filter "ref_name == $master" *}]] {
    foreach pin [get_pins -of_objects $macro] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set net [get_nets -of_objects $pin]
        while {$net ne ""} {
            set drivers [get_pins -of_objects $net -filter "direction == output"]
            if {![llength $drivers]} {
                break
            }
            set cell [get_cells -of_objects [lindex $drivers 0]]
            dict set above_macros [get_full_name $cell] 1
            set net [get_nets -of_objects [clock_input $cell]]
        }
    }
}

# Walk up from every flop later than the margin below the target
# A leaf buffer behind a local clock gate adds a stage of some 0.28 ns. A gate can drive up to 8
# flops itself as fast, and a larger group is split between the gate and a copy of it. A tree
# inverter of size 8 above the leaf is upsized, unless it also clocks an SRAM. A leaf inverter is
# left alone, because its larger input would delay every other leaf of its parent.
set latest {0 none}
set late_count 0
set mends {}
foreach pin [all_registers -clock clk_l2 -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        continue
    }
    set arrival [sink_arrival $pin]
    if {$arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
    }
    if {$arrival <= $target - $margin} {
        continue
    }
    incr late_count
    set net [get_nets -of_objects $pin]
    while {$net ne ""} {
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            break
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set master [get_property $cell ref_name]
        set input [clock_input $cell]
        set above [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
        set name [[sta::sta_to_db_inst $cell] getName]
        set gate_loads [llength [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == input"]]
        if {$master eq "sky130_fd_sc_hd__clkbuf_16" && [string match *sdlclkp* [get_property $above ref_name]]
            && $gate_loads == 1} {
            set sinks_below [llength [get_pins -of_objects $net -filter "direction == input"]]
            dict set mends $name [expr {$sinks_below > 8 ? "leaf_buffer_split" : "leaf_buffer"}]
        } elseif {$master eq "sky130_fd_sc_hd__clkinv_8" && ![dict exists $above_macros [get_full_name $cell]]
                  && $net ne [get_nets -of_objects $pin]} {
            dict set mends $name "weak_inverter"
        }
        set net [get_nets -of_objects $input]
    }
}
puts [format "clock_mends: latest flop %.3f ns at %s" {*}$latest]
puts "clock_mends: $late_count flops later than [expr {$target - $margin}] ns"

# Write one mend a line
set channel [open $::env(MEND_LIST) w]
dict for {name kind} $mends {
    puts $channel "$kind\t$name"
    puts "clock_mends: $kind $name"
}
close $channel
puts "clock_mends: [dict size $mends] mends written to $::env(MEND_LIST)"
