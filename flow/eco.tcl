# Timing ECO on the routed l2c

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
read_db [file join $flow_dir 9_route.odb]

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

# Report before the ECO
extract_corners 10_eco_before
puts [format "eco: before, setup %.3f ns, hold %.3f ns, setup TNS %.2f ns" \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
report_check_types -max_delay -min_delay -max_slew -max_capacitance
report_tns
report_tns -min

# Repair on extracted wires, then route the nets that changed
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets [$net getName]
    }
}
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
    source $::env(ROUTE_HOOK)
}

# Edit inside one incremental route
global_route -start_incremental

# Speed up the latest branches of the clk_l2 tree on extracted wires
# The tree stage tunes on estimated wires, which put branches between 0.06 ns late and 0.10 ns
# early against extraction, so its latest branch was the one that extraction delayed most. Here
# the same rule runs once more on the extracted wires, on the stages above registers within
# 0.08 ns of the latest arrival only: a wider window also changed stages that feed early
# branches, and their parents' extra load made other branches later (0.51 ns of skew with a
# window of 0.10 ns, 0.55 ns with 0.20 ns). The wires of every net whose pins change are
# removed, and the incremental route below routes them again.
set stage_slew_limit 0.20
set stage_window 0.08
set strong_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set block [ord::get_db_block]
set clock_pin [$block findBTerm clk_l2]
set ::latest_memo {}
set latest [latest_below [lindex [net_loads [$clock_pin getNet]] 0]]
set late_stages {}
set frontier [list [$clock_pin getNet]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [net_loads $net] {
            set instance [$iterm getInst]
            set output [tree_output $instance]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            lappend next [$output getNet]
            set master [[$instance getMaster] getName]
            if {$master ni {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
                || [llength [net_loads [$output getNet]]] < 2} {
                continue
            }
            set slew [get_property [sta::find_pin "[$instance getName]/Y"] slew_max]
            if {$slew > $stage_slew_limit && [latest_below $iterm] >= $latest - $stage_window} {
                lappend late_stages $instance
            }
        }
    }
    set frontier $next
}

# Upsize a clkinv_8, or give a clkinv_16 a copy that drives the loads on the far half of its box
set clock_upsized 0
set clock_split 0
set new_trunks {}
foreach instance $late_stages {
    set input_net [[$instance findITerm A] getNet]
    set output_net [[$instance findITerm Y] getNet]
    foreach net [list $input_net $output_net] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {[[$instance getMaster] getName] eq "sky130_fd_sc_hd__clkinv_8"} {
        $instance swapMaster $strong_master
        incr clock_upsized
        continue
    }
    set sinks {}
    foreach iterm [net_loads $output_net] {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set ordered [lsort -integer -index $axis $sinks]
    set copy [odb::dbInst_create $block $strong_master "[$instance getName]_eco"]
    [$copy findITerm A] connect $input_net
    set copy_net [odb::dbNet_create $block "[$output_net getName]_eco"]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach sink [lrange $ordered [expr {[llength $ordered] / 2}] end] {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $copy_net
    }
    if {[$output_net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$output_net getNonDefaultRule]
        lappend new_trunks [$copy_net getName]
    }
    lassign [$instance getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr clock_split
}
global_connect

# Delay the SRAM clock pins that arrive too early, each behind a clkbuf_1 beside its pin
# On one netlist two data macros took the clock 0.10 ns before every register and 0.65 ns before
# the latest one, which broke the skew limit of 0.6 ns on their own. The skew check takes arrivals
# midway between the late and early values of the slow corner, about 0.927 of the late value with
# the derates of 1.113 and 0.95, so a pin more than 0.59 ns of late arrival (0.55 ns midway)
# before the latest register gets the buffer. The session holds the fast corner as well, so only
# late arrivals are read. The hold repair below covers the inputs of those macros.
set early_window 0.59
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
proc late_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    return $late
}
set latest_register 0.0
foreach pin [all_registers -clock clk_l2 -edge_triggered -clock_pins] {
    set arrival [late_arrival $pin]
    if {$arrival ne "" && $arrival > $latest_register} {
        set latest_register $arrival
    }
}
set delayed_pins 0
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} {
        continue
    }
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk0 clk1}} {
            continue
        }
        set arrival [late_arrival [get_pins "[$instance getName]/[[$iterm getMTerm] getName]"]]
        if {$arrival eq "" || $arrival >= $latest_register - $early_window} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }

        # The leaf net now drives a buffer, so it becomes a trunk and takes the trunk rule
        if {[$net getNonDefaultRule] eq "NULL"} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            lappend new_trunks [$net getName]
        }
        set name "[$instance getName]_[[$iterm getMTerm] getName]_delay"
        set delay [odb::dbInst_create $block $delay_master $name]
        set delayed_net [odb::dbNet_create $block "${name}_net"]
        $delayed_net setSigType CLOCK
        $iterm disconnect
        $iterm connect $delayed_net
        [$delay findITerm A] connect $net
        [$delay findITerm X] connect $delayed_net
        lassign [$iterm getAvgXY] found x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        incr delayed_pins
    }
}
global_connect
puts [format "eco: %d SRAM clock pins over %.2f ns before the latest register at %.3f ns delayed" \
    $delayed_pins $early_window $latest_register]

# Hold the new trunk nets to met3 and met4 as well
if {[llength $new_trunks] && [info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
    set trunk_nets $new_trunks
    source $::env(ROUTE_HOOK)
}
puts [format "eco: latest clk_l2 arrival %.3f ns, %d late tree stages upsized and %d split" \
    $latest $clock_upsized $clock_split]

# Case analysis holds scan_en and test_mode constant, so they are freed for the slew repair and
# constrained again for the timing repair. The slew margin covers the diodes added below and the
# sign-off extraction, which read up to 7% more slew at SRAM inputs than the router.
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
detailed_placement
check_placement -verbose

# Route again the trunk nets that the trunk check found off the rule
# The router tapers a trunk to the default width where it cannot keep double spacing. A route from
# scratch with another seed has cleared such spots.
set reroute {}
if {[info exists ::env(TRUNK_FIXES)] && [file exists $::env(TRUNK_FIXES)]} {
    set channel [open $::env(TRUNK_FIXES)]
    set reroute [split [string trim [read $channel]] "\n"]
    close $channel
}
foreach name $reroute {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $reroute] trunk nets routed again"
global_route -end_incremental
detailed_route -output_drc [file join $report_dir 10_eco_drc.rpt] -verbose 1 -or_seed 3

# Repair antennas that the new routes left
# The flow's cell LEF gives the diode no gate area, as sign-off's LEF does, so the router reads the
# same ratios and needs the routing stage's margin only. A margin of 80% added about 900 inverters
# as gate loads and 1,267 diodes, whose load broke the slew and capacitance limits on 16 pins.
set diode_master sky130_fd_sc_hd__diode_2
set violations [check_antennas -report_file [file join $report_dir 10_eco_antenna.rpt]]
puts "eco: $violations nets over the antenna ratio by the router's check"
repair_antennas $diode_master -ratio_margin 30
detailed_placement
check_placement -verbose
detailed_route -output_drc [file join $report_dir 10_eco_drc.rpt] -verbose 1

# Check the trunks again and route the nets still off the rule around their tapered points
# The router tapers a trunk where it steps between tracks beside a strap, and routed the same step
# again with any seed. A small blockage on met3 and met4 at each tapered point, kept only while
# those nets are routed, makes it take another way. The blockage grows by 1 um a side each round,
# because one trunk was still tapered after three rounds of 2 um squares and passed in the fourth.
set trunk_lefs [concat [list --lef $tech_lef --lef $cell_lef] {*}[lmap lef $macro_lefs {list --lef $lef}]]
set trunk_def [file join $flow_dir 10_eco_trunks.def]
set trunk_list [file join $report_dir 10_eco_trunks.txt]
set tech [ord::get_db_tech]
foreach round {1 2 3 4 5} {
    write_def $trunk_def
    file delete $trunk_list
    catch {exec $::env(PYTHON) scripts/check_trunks.py --def $trunk_def {*}$trunk_lefs --list $trunk_list} result
    puts "eco: [lindex [lsearch -all -inline [split $result "\n"] {check_trunks: [0-9]*}] end]"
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
            lappend blockages [odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] \
                [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        }
    }
    global_route -start_incremental
    foreach name $reroute {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [file join $report_dir 10_eco_drc.rpt] -verbose 1
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    puts "eco: [llength $reroute] trunk nets routed again around [expr {[llength $blockages] / 2}] tapered points"
}
file delete $trunk_def

# Report after the ECO
extract_corners 10_eco_after
report_check_types -max_delay -min_delay -max_slew -max_capacitance
report_tns
report_tns -min
report_design_area
puts "eco: [check_antennas] antenna violations"
puts [format "eco: after, setup %.3f ns, hold %.3f ns, setup TNS %.2f ns" \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
set markers 0
set drc_report [open [file join $report_dir 10_eco_drc.rpt]]
foreach line [split [read $drc_report] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $drc_report
puts "eco: $markers router markers left"

save_stage 10_eco
