# Hand-off views of l2c, one corner a session

source [file join [file dirname [info script]] common.tcl]
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Read the views of this corner alone
# A session with several corners would give every timing model the slow corner's clock-to-output.
set corner_files [dict create \
    ss_100C_1v60 [list $liberty_files max] \
    tt_025C_1v80 [list $::env(TYPICAL_LIBERTY_FILES) nom] \
    ff_n40C_1v95 [list $::env(FAST_LIBERTY_FILES) min]]
lassign [dict get $corner_files $corner] corner_liberty_files rules_side
foreach lib $corner_liberty_files {
    read_liberty $lib
}

# Read the routed layout
set layout $::env(VIEW_LAYOUT)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $layout
}

# Extract with the rules of this corner
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES).$rules_side.calibre
set spef [file join $views_dir $design\_$corner.spef]
write_spef $spef
read_spef $spef

# Time against an SDC without driving cells
# The timing model would otherwise count the clock port's driving cell into every arc.
set ::clock_tree_built 1
set model_sdc [file join $flow_dir $design\_model_$corner.sdc]
set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $model_sdc w]
foreach line $lines {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $channel $line
    }
}
close $channel
read_sdc $model_sdc
report_check_types -max_delay -min_delay

# Write the timing model
set model [file join $views_dir $design\_$corner.lib]
write_timing_model -library_name $design\_$corner $model
puts "views: timing model and parasitics of $corner written"

# Time every output with and without the derates
# The model's checks carry the derates of the constraints, but its clock-to-output arcs do not.
# Each output is therefore timed with and without them, at an ideal clock edge and at the 0.5 ns
# edge that the clock pins allow, so that its tables can be moved onto the derated arrival and
# their slopes scaled by the derate that the slower edge shows.
proc output_arrivals {} {
    set arrivals [dict create]
    foreach port [get_ports -filter "direction == output" *] {
        set name [get_full_name $port]
        set pin [sta::find_pin $name]
        foreach kind {max_rise max_fall min_rise min_fall} {
            dict set arrivals $name $kind [get_property $pin arrival_$kind]
        }
    }
    return $arrivals
}

set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_property $clock sources]
}
set derated_ideal [output_arrivals]
set_input_transition 0.5 $clock_ports
set derated_slow [output_arrivals]
unset_timing_derate
set plain_slow [output_arrivals]
set_input_transition 0.0 $clock_ports
set plain_ideal [output_arrivals]

# Find the shift and scale of each table
set shifts [dict create]
dict for {name kinds} $derated_ideal {
    dict for {kind derated} $kinds {
        if {![string is double -strict $derated] || abs($derated) > 1e20} {
            continue
        }
        set plain [dict get $plain_ideal $name $kind]
        set step [expr {[dict get $plain_slow $name $kind] - $plain}]
        if {abs($step) < 0.01} {
            error "views: $name $kind arrival moves by [format %.4f $step] ns with the slower clock edge"
        }
        set scale [expr {([dict get $derated_slow $name $kind] - $derated) / $step}]
        dict set shifts $name $kind [list $derated $plain $scale]
    }
}

# Move the clock-to-output tables onto the derated arrivals
# Early tables stand in the timing groups with an sdf_cond.
set channel [open $model]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set rewritten {}
set moved [dict create]
set pin ""
set clocked 0
set table ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set clocked 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set clocked 0
        set delay max
    } elseif {[regexp {^\s*timing_type : (rising|falling)_edge;} $line]} {
        set clocked 1
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
        set delay min
    } elseif {$clocked && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
        if {![dict exists $shifts $pin ${delay}_$edge]} {
            error "views: no derated arrival for the $delay $edge arc of $pin"
        }
        lassign [dict get $shifts $pin ${delay}_$edge] derated plain scale
        set table ${delay}_$edge
    } elseif {$table ne "" && [regexp {^([^"]*")([^"]*)(".*)$} $line -> head values tail]} {
        set values [lmap value [split $values ,] {format %.6g [expr {$derated + $scale * ($value - $plain)}]}]
        set line $head[join $values ,]$tail
        if {[string match "*);*" $line]} {
            dict lappend moved $pin $table
            set table ""
        }
    }
    lappend rewritten $line
}
set channel [open $model w]
puts $channel [join $rewritten "\n"]
close $channel

# Report the derates that the arcs took
if {[dict size $moved] != [dict size $shifts]} {
    error "views: [dict size $moved] outputs have clock-to-output tables, [dict size $shifts] are timed"
}
dict for {name tables} $moved {
    if {[llength $tables] != 4} {
        error "views: $name has [llength $tables] clock-to-output tables, not 4"
    }
}
foreach {kind label} {max_rise late min_rise early} {
    set ratios {}
    set scales {}
    foreach name [dict keys $moved] {
        lassign [dict get $shifts $name $kind] derated plain scale
        lappend ratios [expr {$derated / $plain}]
        lappend scales $scale
    }
    set ratios [lsort -real $ratios]
    set scales [lsort -real $scales]
    puts [format "views: %s clock-to-output arcs of %d outputs derated by %.4f to %.4f, their slopes by %.4f to %.4f" \
        $label [dict size $moved] [lindex $ratios 0] [lindex $ratios end] [lindex $scales 0] [lindex $scales end]]
}

# Write the netlist once, without fill
# Fill cells have no timing view, so they are found among the layout's masters.
if {[info exists ::env(VIEW_SHARED)] && $::env(VIEW_SHARED)} {
    set fill_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match sky130_fd_sc_hd__fill_* [$master getName]]} {
                lappend fill_masters [$master getName]
            }
        }
    }
    write_verilog -remove_cells $fill_masters [file join $views_dir $design.v]
    puts "views: netlist written without [llength $fill_masters] fill masters"
}
