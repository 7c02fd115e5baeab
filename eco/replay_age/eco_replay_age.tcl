# Functional ECO replay_age on the routed l2c

source [file join [file dirname [info script]] common.tcl]
set report_dir [file join $flow_dir reports]
file mkdir $report_dir

# Read the views of both corners and the release database
set fast_liberty_files $::env(FAST_LIBERTY_FILES)
set read_files {}
foreach lib [concat $liberty_files $fast_liberty_files] {
    if {$lib ni $read_files} {
        read_liberty $lib
        lappend read_files $lib
    }
}
read_db $::env(ECO_START)
set block [ord::get_db_block]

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
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_estimates
set_placement_padding -masters $padded_masters -left 1 -right 1

# Extract the slow corner with the maximum rules and the fast one with the minimum rules
proc extract_corners {stage} {
    set rules $::env(EXTRACTION_RULES)
    foreach {side scenes} {max {func_slow shift_slow} min {func_fast shift_fast}} {
        set spef [file join $::report_dir ${stage}_$side.spef]
        extract_parasitics -ext_model_file $rules.$side.calibre
        write_spef $spef
        foreach scene $scenes {
            read_spef -corner $scene $spef
        }
    }
}

# Take out the fill, which is placed again at the end
set fill_masters {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set fill_removed 0
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] in $fill_masters} {
        odb::dbInst_destroy $instance
        incr fill_removed
    }
}
puts "eco_replay_age: $fill_removed fill cells taken out"

# Report before the ECO
extract_corners eco_before
puts [format "eco_replay_age: before, setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
set original_insts {}
foreach instance [$block getInsts] {
    dict set original_insts [$instance getName] [$instance getPlacementStatus]
}

# Find a net by its name in the netlist, escaped or not
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco_replay_age: no net $name"
    }
    return $net
}

proc new_net {name} {
    set name [db_name $name]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Take the clock, reset and scan enable of the allocation queue flags beside the new flags
set anchor NULL
foreach instance [$block getInsts] {
    if {[regexp {^u_cache\.u_resolve\.waiting\\?\[0\\?\]\$} [$instance getName]]} {
        set anchor $instance
    }
}
if {$anchor eq "NULL"} {
    error "eco_replay_age: no register u_cache.u_resolve.waiting\[0\]"
}
set clock_net [[$anchor findITerm CLK] getNet]
set reset_net [[$anchor findITerm RESET_B] getNet]
set scan_enable_net [[$anchor findITerm SCE] getNet]
# Name new objects as the netlist's reader named the old ones
set escaped [string match {*\\\[*} [$anchor getName]]
proc db_name {name} {
    if {$::escaped} {
        return [string map {[ \\[ ] \\]} $name]
    }
    return $name
}
puts "eco_replay_age: anchor [$anchor getName]"
puts "eco_replay_age: flags clocked by [$clock_net getName], reset by [$reset_net getName]"

# Edit inside one incremental route
global_route -start_incremental
set touched {}

# The clock tree stays as release 1.0 built it
# Mends of its latest branches in this stage missed the ECO's insertion delay target of 3.40 ns or
# broke another limit (runs r22 to r24): taking out the leaf buffers behind local clock gates broke
# the clock-pin slew at the typical corner, copies of the gates loaded the tree leaves above them
# until insertion delay and skew failed, and upsizing tree inverters alone took the setup slack of
# the stage to +0.066 ns. Only cells that the repairs add below are resized or moved.
set resized {}

# Read the marker cells and where each pin goes
set channel [open $::env(ECO_CONNECTIONS)]
set rows [split [string trim [read $channel]] "\n"]
close $channel

# Move the loads of each cut term to a new net, which the joining gate drives
set taps {}
set joins {}
foreach row $rows {
    lassign [split $row "\t"] name master pin kind target
    if {$kind ne "tap"} {
        continue
    }
    set cut_net [find_net $target]
    set driven [new_net "${target}_replay"]
    foreach iterm [net_loads $cut_net] {
        $iterm disconnect
        $iterm connect $driven
    }
    lappend touched $cut_net $driven
    dict set taps $target $driven
    dict set joins $name [[lindex [$cut_net getITerms] 0] getInst]
}

# Add the cells, the flags as scan flops on the chain of the allocation queue flags
set inverted {}
set created {}
set flops {}
foreach row $rows {
    lassign [split $row "\t"] name master pin kind target
    if {![dict exists $created $name]} {
        set scan_master [string map {dfrtp sdfrtp} $master]
        set instance [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] [db_name $name]]
        dict set created $name $instance
        if {$scan_master ne $master} {
            lappend flops $instance
        }
    }
    set iterm [[dict get $created $name] findITerm $pin]
    switch $kind {
        clk { set net $clock_net }
        rst_n { set net $reset_net }
        net {
            set net [find_net $target]
        }
        invert {
            if {![dict exists $inverted $target]} {
                set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1] \
                    "u_cache.u_resolve.replay_inv[dict size $inverted]"]
                dict set created [$inverter getName] $inverter
                [$inverter findITerm A] connect [find_net $target]
                set inverted_net [new_net "u_cache.u_resolve.replay_inv[dict size $inverted]_n"]
                [$inverter findITerm Y] connect $inverted_net
                dict set inverted $target $inverted_net
                lappend touched [find_net $target]
            }
            set net [dict get $inverted $target]
        }
        new { set net [new_net $target] }
        cut { set net [find_net $target] }
        tap { set net [dict get $taps $target] }
        default { error "eco_replay_age: pin kind $kind" }
    }
    $iterm connect $net
    lappend touched $net
}
lappend touched $clock_net $reset_net $scan_enable_net
foreach flop $flops {
    [$flop findITerm SCE] connect $scan_enable_net
}
set scan_in [[$anchor findITerm SCD] getNet]
foreach flop $flops {
    [$flop findITerm SCD] connect $scan_in
    set scan_in [[$flop findITerm Q] getNet]
}
[$anchor findITerm SCD] disconnect
[$anchor findITerm SCD] connect $scan_in
lappend touched [[$anchor findITerm SCD] getNet]
puts "eco_replay_age: [dict size $created] cells added, [llength $flops] of them scan flops, [dict size $taps] terms cut"

# Place each new cell at the middle of the pins it connects to, twice so that chains settle
foreach pass {1 2} {
    dict for {name instance} $created {
        set xs {}
        set ys {}
        foreach iterm [$instance getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst ne $instance && ([dict exists $original_insts [$inst getName]] || $pass == 2)} {
                    lassign [$inst getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $instance setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $instance setPlacementStatus PLACED
        }
    }
}

# Put each joining gate on the driver of the term that it cuts
dict for {name driver} $joins {
    lassign [$driver getLocation] x y
    [dict get $created $name] setLocation $x $y
}

# Legalize the new and resized cells only, with every other cell held where it is
proc legalize_new {} {
    foreach instance [$::block getInsts] {
        if {[dict exists $::original_insts [$instance getName]] && [$instance getPlacementStatus] ne "FIXED"
            && ![dict exists $::resized $instance]} {
            $instance setPlacementStatus FIRM
        }
    }
    detailed_placement
    foreach instance [$::block getInsts] {
        set name [$instance getName]
        if {[dict exists $::original_insts $name]} {
            $instance setPlacementStatus [dict get $::original_insts $name]
        }
    }
    check_placement -verbose
}
legalize_new
global_connect

# Repair slew and hold on the new paths
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode func
repair_design -slew_margin 25
foreach {mode file} $modes {
    read_sdc -mode $mode $file
}
set_mode func
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.02
legalize_new
global_connect

# Hold the trunk nets to met3 and met4 in every route of this session
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets [$net getName]
    }
}
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
    source $::env(ROUTE_HOOK)
}

# Remove the wires of every touched net, and route them again
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc [file join $report_dir eco_replay_age_drc.rpt] -verbose 1

# Repair antennas that the new routes left
set violations [check_antennas -report_file [file join $report_dir eco_replay_age_antenna.rpt]]
puts "eco_replay_age: $violations nets over the antenna ratio by the router's check"
if {$violations} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    legalize_new
    detailed_route -output_drc [file join $report_dir eco_replay_age_drc.rpt] -verbose 1
}

# Check the trunks and route the nets off the rule again around their tapered points
# The router tapers a trunk where it steps between tracks beside a strap. A small blockage on met3
# and met4 at each tapered point, kept only while those nets are routed, makes it take another way,
# growing by 1 um a side each round, as in the routing stage's last repairs.
set trunk_lefs [concat [list --lef $tech_lef --lef $cell_lef] {*}[lmap lef $macro_lefs {list --lef $lef}]]
set trunk_def [file join $flow_dir eco_replay_age_trunks.def]
set trunk_list [file join $report_dir eco_replay_age_trunks.txt]
set tech [ord::get_db_tech]
foreach round {1 2 3 4 5} {
    write_def $trunk_def
    file delete $trunk_list
    catch {exec $::env(PYTHON) scripts/check_trunks.py --def $trunk_def {*}$trunk_lefs --list $trunk_list} result
    set summary [lindex [lsearch -all -inline -regexp [split $result "\n"] {^check_trunks: [0-9]+ segments}] end]
    if {$summary eq ""} {
        error "eco_replay_age: the trunk check did not finish: [string range $result 0 400]"
    }
    puts "eco_replay_age: $summary"
    set reroute {}
    if {[file exists $trunk_list]} {
        set channel [open $trunk_list]
        set reroute [split [string trim [read $channel]] "\n"]
        close $channel
    }
    if {![llength $reroute]} {
        break
    }
    set blockages {}
    foreach {match x y} [regexp -all -inline {segment \(([0-9.]+), ([0-9.]+)\)} $result] {
        set x [expr {round($x * 1000)}]
        set y [expr {round($y * 1000)}]
        set half [expr {1000 * $round}]
        foreach layer {met3 met4} {
            lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        }
    }
    global_route -start_incremental
    foreach name $reroute {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [file join $report_dir eco_replay_age_drc.rpt] -verbose 1
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    puts "eco_replay_age: [llength $reroute] trunk nets routed again around [expr {[llength $blockages] / 2}] tapered points"
}
file delete $trunk_def

# Fill the rows again
filler_placement $fill_masters
check_placement -verbose
global_connect

# Report after the ECO
extract_corners eco_after
report_check_types -max_delay -min_delay -max_slew -max_capacitance
report_tns
report_tns -min
report_design_area
set added 0
foreach instance [$block getInsts] {
    if {![dict exists $original_insts [$instance getName]] && [[$instance getMaster] getName] ni $fill_masters} {
        incr added
    }
}
puts "eco_replay_age: $added cells added in all, repairs included"

puts "eco_replay_age: [check_antennas] antenna violations"
puts [format "eco_replay_age: after, setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
set markers 0
set drc_report [open [file join $report_dir eco_replay_age_drc.rpt]]
foreach line [split [read $drc_report] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $drc_report
puts "eco_replay_age: $markers router markers left"

save_stage 11_finish
write_def [file join $flow_dir $design\_final.def]
