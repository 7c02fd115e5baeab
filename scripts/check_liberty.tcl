# Port timing of the l2c timing model against the routed block

# Each corner takes two sessions, because the model and the block share the name l2c: the flat
# session writes its slacks to the figures file, and the model session compares with them.
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set figures_file $::env(CHECK_FIGURES)
lassign $::env(CHECK_TOLERANCE) optimism pessimism

# Sample ports of each interface, inputs and outputs
set sample {
    core0 {core0_req_valid core0_req_write core0_req_addr[4] core0_req_addr[23] core0_req_be[15]
           core0_req_wdata[0] core0_req_wdata[127] core0_req_ready core0_rsp_valid core0_rsp_error
           core0_rsp_rdata[0] core0_rsp_rdata[127]}
    core1 {core1_req_valid core1_req_write core1_req_addr[4] core1_req_addr[23] core1_req_be[0]
           core1_req_wdata[0] core1_req_wdata[127] core1_req_ready core1_rsp_valid core1_rsp_error
           core1_rsp_rdata[0] core1_rsp_rdata[127] core_irq}
    dma   {dma_awvalid dma_awaddr[4] dma_awaddr[23] dma_wvalid dma_wdata[0] dma_wdata[63] dma_arvalid
           dma_rready dma_awready dma_wready dma_arready dma_rvalid dma_rdata[0] dma_rdata[63] dma_bvalid}
    mem   {mem_arready mem_rvalid mem_rdata[0] mem_rdata[63] mem_bvalid mem_wready mem_arvalid
           mem_araddr[4] mem_araddr[23] mem_awvalid mem_awaddr[4] mem_wvalid mem_wdata[0] mem_wdata[63]}
    ring  {ring_in_valid ring_in_flit[0] ring_in_flit[15] ring_out_valid ring_out_flit[0] ring_out_flit[15]}
}
set least_compared 3

# Time every sample port against its own clock with zero external delay
proc port_slacks {} {
    set slacks {}
    dict for {interface ports} $::sample {
        foreach name $ports {
            set port [get_ports -quiet $name]
            if {$port eq ""} {
                dict set slacks $name {interface $interface missing 1}
                continue
            }
            set direction [get_property $port direction]
            foreach delay {max min} {
                if {$direction eq "input"} {
                    set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
                } else {
                    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
                }
                set slack none
                if {[llength $ends]} {
                    set slack [get_property [lindex $ends 0] slack]
                }
                dict set slacks $name $delay $slack
            }
            dict set slacks $name interface $interface
            dict set slacks $name direction $direction
            dict set slacks $name missing 0
        }
    }
    return $slacks
}

# Replace the port budgets by zero delays on the port's clock
# The budgets refer to a register clock pin inside the block, which the model does not have.
proc zero_port_delays {} {
    dict for {interface ports} $::sample {
        set clock [expr {$interface eq "ring" ? "clk_ring" : "clk_l2"}]
        foreach name $ports {
            set port [get_ports -quiet $name]
            if {$port eq ""} {
                continue
            }
            if {[get_property $port direction] eq "input"} {
                set_input_delay 0.0 -clock $clock $port
            } else {
                set_output_delay 0.0 -clock $clock $port
            }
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
    zero_port_delays
    set slacks [port_slacks]
    set channel [open $figures_file w]
    puts $channel [list ports [lsort [lmap port [get_ports *] {get_full_name $port}]]]
    puts $channel [list slacks $slacks]
    close $channel
    report_clock_latency -clock clk_l2
    puts "check_liberty: $corner flat slacks of [dict size $slacks] ports written to $figures_file"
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

# Time the wrapper with the same constraints
# The model's checks already carry the block's derates and its clock-to-output arcs do not, and
# the cell derates of the constraints scale delay arcs only, so the two meet as in the block.
read_sdc $::env(CHECK_SDC)
zero_port_delays
set model_slacks [port_slacks]

# Find every port of the block in the model
set channel [open $figures_file]
set flat [read $channel]
close $channel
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

# Compare the slacks
set worst 0.0
set worst_port ""
set compared [dict create]
puts [format "check_liberty: %-22s %-6s %-4s %9s %9s %8s" port dir kind flat model diff]
dict for {name entry} [dict get $flat slacks] {
    set interface [dict get $entry interface]
    if {[dict get $entry missing]} {
        puts "check_liberty: FAIL  sample port $name is not a port of the block"
        incr failures
        continue
    }
    set model_entry [dict get $model_slacks $name]
    if {[dict get $model_entry missing]} {
        puts "check_liberty: FAIL  sample port $name is not a port of the wrapper"
        incr failures
        continue
    }
    foreach delay {max min} {
        set flat_slack [dict get $entry $delay]
        set model_slack [dict get $model_entry $delay]
        set kind [expr {[dict get $entry direction] eq "input" ? ($delay eq "max" ? "setup" : "hold") : ($delay eq "max" ? "max" : "min")}]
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
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_port "$name $kind"
        }
        dict incr compared $interface
        puts [format "check_liberty: %-22s %-6s %-5s %9.4f %9.4f %8.4f %s" $name [dict get $entry direction] $kind \
            $flat_slack $model_slack $difference $verdict]
        if {$verdict eq "FAIL"} {
            puts [format "check_liberty: FAIL  %s %s slack differs by %.4f ns" $name $kind $difference]
        }
    }
}
foreach interface [dict keys $sample] {
    set count [expr {[dict exists $compared $interface] ? [dict get $compared $interface] : 0}]
    if {$count < $least_compared} {
        puts "check_liberty: FAIL  only $count checks compared on $interface"
        incr failures
    }
}
puts [format "check_liberty: %s largest difference %.4f ns (%s), tolerance %.3f ns above and %.3f ns below, %d failed" \
    $corner $worst $worst_port $optimism $pessimism $failures]
if {$failures} {
    puts "check_liberty: FAIL"
    exit 1
}
puts "check_liberty: pass"
