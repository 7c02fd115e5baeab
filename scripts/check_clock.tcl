# Skew and insertion delay of clk_l2

set skew_limit 0.6
set insertion_limit 3.5
if {[info exists ::env(CHECK_LIMITS)] && $::env(CHECK_LIMITS) ne ""} {
    source $::env(CHECK_LIMITS)
}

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
puts "check_clock: $::env(CHECK_DEF), wires $parasitics"

# Collect the sinks: edge-triggered flops and the clock pins of the macros
set sinks {}
set macro_masters {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend macro_masters [[$instance getMaster] getName]
    }
}
foreach pin [all_registers -clock clk_l2 -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ni $macro_masters} {
        dict set sinks [get_full_name $pin] flop
    }
}
set macros {}
foreach master [lsort -unique $macro_masters] {
    lappend macros {*}[get_cells -filter "ref_name == $master" *]
}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {"clk_l2" in $clocks} {
            dict set sinks [get_full_name $pin] macro
        }
    }
}

# Arrival of the rising edge at each sink, midway between its early and late arrival with
# their derates, as sign-off takes a clock's latency
set latest {}
set earliest {}
set counts {flop 0 macro 0}
set arrivals {flop {} macro {}}
set total 0.0
dict for {name kind} $sinks {
    set pin [get_pins $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early]} {
        set arrival [expr {($late + $early) / 2.0}]
    } else {
        set arrival inf
    }
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        puts "check_clock: fail  $name has no arrival of clk_l2"
        set latest [list 1e9 $name]
        continue
    }
    dict incr counts $kind
    set total [expr {$total + $arrival}]
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
    }
    dict lappend arrivals $kind $arrival
}
if {$latest eq ""} {
    puts "check_clock: fail  no sink of clk_l2 found"
    exit 1
}

# Report each kind of sink, then the whole
foreach kind {flop macro} {
    set values [lsort -real [dict get $arrivals $kind]]
    if {![llength $values]} {
        puts "check_clock: fail  no $kind sink of clk_l2"
        set latest [list 1e9 none]
        continue
    }
    puts [format "check_clock: %-5s sinks %5d, arrival %.3f to %.3f ns" $kind [dict get $counts $kind] \
        [lindex $values 0] [lindex $values end]]
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set sink_count [expr {[dict get $counts flop] + [dict get $counts macro]}]
puts [format "check_clock: mean     %.3f ns over %d sinks" [expr {$total / max(1, $sink_count)}] $sink_count]
set insertion [lindex $latest 0]
puts [format "check_clock: earliest %.3f ns at %s" [lindex $earliest 0] [lindex $earliest 1]]
puts [format "check_clock: latest   %.3f ns at %s" [lindex $latest 0] [lindex $latest 1]]

set failed 0
if {$skew > $skew_limit} {
    puts [format "check_clock: fail  skew %.3f ns, limit %.3f ns" $skew $skew_limit]
    incr failed
} else {
    puts [format "check_clock: pass  skew %.3f ns, limit %.3f ns" $skew $skew_limit]
}
if {$insertion > $insertion_limit} {
    puts [format "check_clock: fail  insertion delay %.3f ns, limit %.3f ns" $insertion $insertion_limit]
    incr failed
} else {
    puts [format "check_clock: pass  insertion delay %.3f ns, limit %.3f ns" $insertion $insertion_limit]
}
puts "check_clock: $failed failed"
exit [expr {$failed ? 1 : 0}]
