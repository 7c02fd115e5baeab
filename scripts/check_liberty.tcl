# Port timing of the l2c timing model against the routed block

# Each corner takes two sessions, because the model and the block share the name l2c: the flat
# session writes its slacks to the figures file, and the model session compares with them.
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set figures_file $::env(CHECK_FIGURES)
lassign $::env(CHECK_TOLERANCE) optimism pessimism

# Interfaces by port name, for the counts
set interfaces {
    core0 {core0_*} core1 {core1_* core_irq} dma {dma_*} mem {mem_*} ring {ring_*}
    test {test_mode scan_en scan_in* scan_out*} reset {rst_*}
}
set least_compared 2

proc interface_of {name} {
    dict for {interface patterns} $::interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $interface
            }
        }
    }
    return other
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Find the clock ports, whose slack is that of the whole clock domain
proc clock_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

# Time every port but the clocks
# The slack of a port is that of its worst path, as the chip sees it at the pin. A port that
# reaches no cell reads a slack of zero, so a zero counts only where a path backs it.
proc port_slacks {} {
    set slacks {}
    set clocks [clock_ports]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clocks} {
            continue
        }
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            set slack [get_property $port slack_$delay]
            if {$slack == 0.0 && ![llength [find_timing_paths $side $port -path_delay $delay]]} {
                set slack none
            }
            dict set slacks $name $delay [expr {[finite $slack] ? $slack : "none"}]
        }
        dict set slacks $name direction [get_property $port direction]
    }
    return $slacks
}

# Replace the port budgets by zero delays on each port's own clock
# The budgets refer to a register clock pin inside the block, which the model does not have.
# The reset release is bounded without clock latency, which the model folds into its checks, so
# the bound is taken off and the release is timed to its clock as the chip times it.
proc zero_port_delays {domains} {
    unset_path_exceptions -setup -from [get_ports rst_*]
    dict for {name clock} $domains {
        set port [get_ports $name]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0.0 -clock $clock $port
        } else {
            set_output_delay 0.0 -clock $clock $port
        }
    }
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1

if {$mode eq "flat"} {
    # Time the routed block
    puts "check_liberty: $corner flat netlist with its parasitics"
    read_verilog $::env(CHECK_NETLIST)
    link_design l2c
    read_spef $::env(CHECK_SPEF)
    read_sdc $::env(CHECK_SDC)

    # Take each port's clock from its budget
    set domains [dict create]
    set clocks [clock_ports]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set clock [get_property [sta::find_pin $name] clock_domains]
        if {$name ni $clocks && [llength $clock] == 1} {
            dict set domains $name [get_full_name $clock]
        }
    }
    zero_port_delays $domains
    set slacks [port_slacks]
    set channel [open $figures_file w]
    puts $channel [list ports [lsort [lmap port [get_ports *] {get_full_name $port}]]]
    puts $channel [list domains $domains]
    puts $channel [list slacks $slacks]
    close $channel
    report_clock_latency -clock clk_l2
    puts "check_liberty: $corner flat slacks of [dict size $slacks] ports, [dict size $domains] on a clock,\
        written to $figures_file"
    exit 0
}

# Build a wrapper of the model from the netlist's port declarations
puts "check_liberty: $corner model [file tail $::env(CHECK_MODEL)]"
read_liberty $::env(CHECK_MODEL)
set wrapper [file join [file dirname $figures_file] wrapper_$corner.v]
set channel [open $::env(CHECK_NETLIST)]
set declarations {}
set names {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
        lappend declarations $line
        lappend names $name
    } elseif {[regexp {^\s*(wire|sky130_|endmodule)} $line]} {
        break
    }
}
close $channel
set out [open $wrapper w]
puts $out "module l2c_wrapper ([join $names {, }]);"
puts $out [join $declarations "\n"]
puts $out "l2c u_block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design l2c_wrapper

# Read the flat figures
set channel [open $figures_file]
set flat [read $channel]
close $channel
foreach key {ports domains slacks} {
    if {![dict exists $flat $key]} {
        puts "check_liberty: FAIL  no $key in $figures_file"
        puts "check_liberty: FAIL"
        exit 1
    }
}

# Time the wrapper with the same constraints
# Every arc of the model already carries the block's derates, so the model cell is kept out of the
# cell derates of the constraints, as the chip must keep it.
read_sdc $::env(CHECK_SDC)
set model_cell [get_lib_cells */l2c]
set_timing_derate -late -cell_delay 1.0 $model_cell
set_timing_derate -early -cell_delay 1.0 $model_cell
zero_port_delays [dict get $flat domains]
set model_slacks [port_slacks]

# Find every port of the block in the model
set flat_ports [dict get $flat ports]
set model_pins [lmap pin [get_pins u_block/*] {string range [get_full_name $pin] 8 end}]
set failures 0
foreach port $flat_ports {
    if {$port ni $model_pins} {
        puts "check_liberty: FAIL  $port of the block is missing from the model"
        incr failures
    }
}
puts "check_liberty: [llength $flat_ports] ports of the block, [llength $model_pins] pins of the model"

# Find the clock insertion delay, as clock tree arcs on each clock pin
set channel [open $::env(CHECK_MODEL)]
set text [read $channel]
close $channel
foreach clock {clk_l2 clk_ring} {
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {$start < 0 || ![regexp "timing_type : $kind;\\s*cell_rise\\(\\S+\\) .\\s*values\\(\"(\[-0-9.\]+)" $group -> value]} {
            puts "check_liberty: FAIL  no $kind on $clock in the model"
            incr failures
        } else {
            puts [format "check_liberty: %s %s %.3f ns at zero slew" $clock $kind $value]
        }
    }
}

# Compare the slacks of every port
set worst [dict create input 0.0 output 0.0]
set worst_port [dict create input none output none]
set compared [dict create]
puts [format "check_liberty: %-22s %-6s %-5s %9s %9s %8s" port dir kind flat model diff]
dict for {name entry} [dict get $flat slacks] {
    if {![dict exists $model_slacks $name]} {
        puts "check_liberty: FAIL  $name is not a port of the wrapper"
        incr failures
        continue
    }
    set model_entry [dict get $model_slacks $name]
    set direction [dict get $entry direction]
    foreach delay {max min} {
        set flat_slack [dict get $entry $delay]
        set model_slack [dict get $model_entry $delay]
        set kind [expr {$direction eq "input" ? ($delay eq "max" ? "setup" : "hold") : $delay}]
        if {$flat_slack eq "none" && $model_slack eq "none"} {
            continue
        }
        if {$flat_slack eq "none" || $model_slack eq "none"} {
            puts "check_liberty: FAIL  $name $kind: flat $flat_slack, model $model_slack"
            incr failures
            continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        set verdict ok
        if {$difference > $optimism || $difference < -$pessimism} {
            set verdict FAIL
            incr failures
        }
        if {abs($difference) > abs([dict get $worst $direction])} {
            dict set worst $direction $difference
            dict set worst_port $direction "$name $kind"
        }
        dict incr compared [interface_of $name]
        dict incr compared $direction
        puts [format "check_liberty: %-22s %-6s %-5s %9.4f %9.4f %8.4f %s" $name $direction $kind \
            $flat_slack $model_slack $difference $verdict]
        if {$verdict eq "FAIL"} {
            puts [format "check_liberty: FAIL  %s %s slack differs by %.4f ns" $name $kind $difference]
        }
    }
}

# Count the checks of each interface
foreach interface [dict keys $interfaces] {
    set count [expr {[dict exists $compared $interface] ? [dict get $compared $interface] : 0}]
    if {$count < $least_compared} {
        puts "check_liberty: FAIL  only $count checks compared on $interface"
        incr failures
    } else {
        puts "check_liberty: $interface $count checks compared"
    }
}
foreach direction {input output} {
    set count [expr {[dict exists $compared $direction] ? [dict get $compared $direction] : 0}]
    puts [format "check_liberty: %s largest %s difference %.4f ns (%s) of %d checks" $corner $direction \
        [dict get $worst $direction] [dict get $worst_port $direction] $count]
}
puts [format "check_liberty: %s tolerance %.3f ns above and %.3f ns below, %d failed" \
    $corner $optimism $pessimism $failures]
if {$failures} {
    puts "check_liberty: FAIL"
    exit 1
}
puts "check_liberty: pass"
