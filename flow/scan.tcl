# Scan insertion by odb

# Find the net that the scan enable of every flop joins: the port's own buffer output
# where synthesis gave the port one, so that the port keeps a single load
proc scan_enable_net {block} {
    set net [[$block findBTerm $::scan_enable_port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] getName] in $::port_buffer_masters} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# Replace every flop by its scan twin under the same name. The scan input
# joins the flop's own output until the chains are stitched, which leaves
# the function unchanged while scan enable is low.
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_enable_net $block]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp $::flop_pattern [$master getName]]} {
            continue
        }
        set twin [$db findMaster [regsub $::flop_pattern [$master getName] $::scan_twin]]
        if {$twin eq "NULL"} {
            error "scan: [$master getName] has no scan twin"
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "${name}_scan_q"]
        }
        [$inst findITerm SCD] connect [$q getNet]
        [$inst findITerm SCE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
}

# Find the clock port that reaches a pin through buffers, inverters and
# clock gates
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Return the order of a point along a Hilbert curve over a square of side
# 2^order
proc scan_hilbert {x y order} {
    set index 0
    for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$s - 1 - $x}]
                set y [expr {$s - 1 - $y}]
            }
            set swap $x
            set x $y
            set y $swap
        }
    }
    return $index
}

# Stitch the chains by location: each domain's flops in Hilbert order, cut
# into equal chains, with each synchroniser's first stage followed at once
# by its own second stage and falling-edge flops at the head of a chain
proc scan_stitch {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
    set side [expr {max($die_x1 - $die_x0, $die_y1 - $die_y0)}]
    set order 10
    set cells [expr {1 << $order}]

    # Sort the flops by domain
    set domains [dict create]
    set first_stages {}
    set second_of [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
            continue
        }
        set clock [$inst findITerm CLK]
        set falling 0
        if {$clock eq "NULL"} {
            set clock [$inst findITerm CLK_N]
            set falling 1
        }
        set root [scan_clock_root $clock]
        if {![dict exists $::scan_chains $root]} {
            error "scan: [$inst getName] is clocked from '$root', which has no chain"
        }
        lassign [$inst getLocation] x y
        set x [expr {min($cells - 1, int(($x / double($dbu) - $die_x0) / $side * $cells))}]
        set y [expr {min($cells - 1, int(($y / double($dbu) - $die_y0) / $side * $cells))}]
        dict lappend domains $root [list [expr {$falling ? -1 : [scan_hilbert $x $y $order]}] $inst]
        if {[regexp $::sync_first_stage_pattern [$inst getName]]} {
            lappend first_stages $inst
        }
    }

    # Pair each synchroniser's first stage with the flop that it feeds
    foreach inst $first_stages {
        set q [[$inst findITerm Q] getNet]
        set next ""
        foreach iterm [$q getITerms] {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} {
            error "scan: synchroniser stage [$inst getName] feeds [llength $next] flops"
        }
        dict set second_of $inst [lindex $next 0]
    }
    puts "scan: [llength $first_stages] synchroniser first stages found"
    if {[llength $first_stages] < $::sync_first_stage_min} {
        error "scan: expected at least $::sync_first_stage_min synchroniser first stages; check the netlist's names"
    }
    set seconds [dict values $second_of]

    # Build and wire each chain
    dict for {root chains} $::scan_chains {
        set ordered {}
        foreach entry [lsort -integer -index 0 [dict get $domains $root]] {
            set inst [lindex $entry 1]
            if {$inst in $seconds} {
                continue
            }
            lappend ordered $inst
            if {[dict exists $second_of $inst]} {
                lappend ordered [dict get $second_of $inst]
            }
        }
        set count [llength $chains]
        set total [llength $ordered]
        set start 0
        for {set k 0} {$k < $count} {incr k} {
            set end [expr {($total * ($k + 1)) / $count}]
            if {$end < $total && [dict exists $second_of [lindex $ordered [expr {$end - 1}]]]} {
                incr end
            }
            scan_wire_chain $block [lindex $chains $k] [lrange $ordered $start [expr {$end - 1}]]
            set start $end
        }
    }
}

# Wire one chain from its scan input port to its scan output port
proc scan_wire_chain {block index flops} {
    set in_port [$block findBTerm "$::scan_in_port\[$index\]"]
    set out_port [$block findBTerm "$::scan_out_port\[$index\]"]

    # Buffer the scan input
    set buffer_master [[ord::get_db] findMaster $::scan_port_buffer]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$buffer findITerm A] connect [$in_port getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm X] connect $previous

    foreach inst $flops {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # Drive the scan output through its port buffer, which held a constant
    set out_net [$out_port getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set driver_inst [$driver getInst]
    if {[[$driver_inst getMaster] getName] in $::port_buffer_masters} {
        set input [$driver_inst findITerm A]
        set constant [$input getNet]
        $input disconnect
        $input connect $previous
        foreach iterm [$constant getITerms] {
            scan_drop_idle_tie [$iterm getInst]
        }
    } else {
        $driver disconnect
        scan_drop_idle_tie $driver_inst
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out_net
    }
    puts "scan: chain $index has [llength $flops] flops"
}

# Remove a tie cell whose outputs drive nothing any more
proc scan_drop_idle_tie {inst} {
    if {[[$inst getMaster] getName] ne $::tie_master} {
        return
    }
    set idle {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            return
        }
        lappend idle $net
    }
    odb::dbInst_destroy $inst
    foreach net $idle {
        odb::dbNet_destroy $net
    }
}
