# Shared stage steps

source [file join [file dirname [info script]] settings.tcl]

# Take the thread count from make
set thread_count 4
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set thread_count $::env(THREADS)
}
set_thread_count $thread_count

# Inputs from the make rules
set flow_dir $::env(FLOW_DIR)
set netlist $::env(NETLIST)
set sdc_file $::env(SDC)
set tech_lef $::env(TECH_LEF)
set cell_lef $::env(CELL_LEF)
set macro_lefs $::env(MACRO_LEFS)
set liberty_files $::env(LIBERTY_FILES)

# Read the timing views
proc read_views {} {
    foreach lib $::liberty_files {
        read_liberty $lib
    }
}

# Read the constraints, and stop on a command that matches no object, since
# the timer only warns and drops it
proc read_constraints {} {
    tee -variable messages [list read_sdc $::sdc_file]
    set unmatched {}
    foreach line [split $messages "\n"] {
        if {[regexp {^\[WARNING STA-[0-9]+\] .*(not found|does nothing)} $line]} {
            lappend unmatched $line
        }
    }
    if {[llength $unmatched] > 0} {
        error "constraints: [llength $unmatched] warnings of objects that match nothing in $::sdc_file"
    }
}

# Continue from a saved stage
proc open_stage {name} {
    read_views
    read_db [file join $::flow_dir $name.odb]
    read_constraints
}

# Save a stage for the next one and for the picture
proc save_stage {name} {
    write_db [file join $::flow_dir $name.odb]
    write_def [file join $::flow_dir $name.def]
}

# Set the fitted wire parasitics for the estimates
proc set_wire_estimates {} {
    foreach {layer resistance capacitance} $::layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach via {mcon via via2 via3} {
        set_layer_rc -via $via -resistance $::via_resistance
    }
    set_wire_rc -signal -layer met2
    lassign $::clock_wire_rc resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}

# Return the keep-out box at the northeast corner of the die. The side is
# rounded up to the manufacturing grid, because the grid's straps stop at its
# edge and an edge off the grid left them off it too.
proc keepout_box {} {
    set die [ord::get_die_area]
    lassign $die x0 y0 x1 y1
    set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set side [expr {ceil($::keepout_share * ($y1 - $y0) / $grid - 1e-6) * $grid}]
    return [list [expr {$x1 - $side}] [expr {$y1 - $side}] $x1 $y1]
}

# Remove the row sites inside a box, keeping the row pieces on either side
# that are at least a tap distance long, and close the box to the placer,
# which would otherwise spread cells into it and leave them for legalisation
# to carry out
proc cut_rows_across {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
    create_blockage -region [list [expr {max($x0, $die_x0)}] [expr {max($y0, $die_y0)}] \
        [expr {min($x1, $die_x1)}] [expr {min($y1, $die_y1)}]]
    set box_x0 [expr {round($x0 * $dbu)}]
    set box_x1 [expr {round($x1 * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= round($y0 * $dbu) || [$box yMin] >= round($y1 * $dbu)
            || [$box xMax] <= $box_x0 || [$box xMin] >= $box_x1} {
            continue
        }
        set name [$row getName]
        lassign [$row getOrigin] origin_x origin_y
        set site [$row getSite]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set row_end [$box xMax]
        odb::dbRow_destroy $row
        set least_sites [expr {round($::tap_distance * $dbu) / $spacing}]
        set west_sites [expr {($box_x0 - $origin_x) / $spacing}]
        if {$west_sites >= $least_sites} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
        }
        set east_x [expr {$origin_x + int(ceil(double($box_x1 - $origin_x) / $spacing)) * $spacing}]
        set east_sites [expr {($row_end - $east_x) / $spacing}]
        if {$east_sites >= $least_sites} {
            odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $spacing
        }
    }
}

# Walk the clk_l2 tree: the input pins on a net, a tree cell's output pin, and
# the latest register arrival below a pin (memoised in ::latest_memo, which a
# caller clears after each change)
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc tree_output {instance} {
    set master [[$instance getMaster] getName]
    foreach {pattern pin} {*clkinv* Y *clkbuf* X *sdlclkp* GCLK} {
        if {[string match $pattern $master]} {
            return [$instance findITerm $pin]
        }
    }
    return NULL
}

proc latest_below {iterm} {
    set instance [$iterm getInst]
    set name [$instance getName]
    if {[dict exists $::latest_memo $name]} {
        return [dict get $::latest_memo $name]
    }
    set output [tree_output $instance]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return [get_property [sta::find_pin "$name/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
    set latest 0.0
    foreach load [net_loads [$output getNet]] {
        set latest [expr {max($latest, [latest_below $load])}]
    }
    dict set ::latest_memo $name $latest
    return $latest
}
