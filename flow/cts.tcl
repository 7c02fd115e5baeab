# Clock trees of l2c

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
read_db [file join $flow_dir 6_place.odb]

# Time both modes at both corners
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

# Buffer the test inputs
# Case analysis holds scan_en and test_mode constant in both modes, so repair would leave their
# nets with all their loads and sign-off would see their slew. Free them for this repair; the
# constraints are read again once the tree is built.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode func
estimate_parasitics -placement
repair_design

# Split each clock gate into local gates
# Flat synthesis gives one gate to each enable, and some gates reach 350 registers up to 2.7 mm
# apart, so the tree builder grew a tree of three levels below every gate and delayed every other
# branch to match. Each gate's registers are halved along the longer side of their box until a
# group holds at most 16 registers within 200 um, and each group gets its own copy of the gate
# and one leaf buffer at its centre. The tree is then built down to the gates alone.
set gate_sinks 16
set gate_span 200000
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
proc split_sinks {sinks} {
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $sinks] == 1 || ([llength $sinks] <= $::gate_sinks && $width + $height <= $::gate_span)} {
        return [list $sinks]
    }
    set ordered [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $ordered] / 2}]
    return [concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]]] [split_sinks [lrange $ordered $half end]]]
}
proc place_at {instance x y} {
    set master [$instance getMaster]
    $instance setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $instance setPlacementStatus PLACED
}
set block [ord::get_db_block]
set gates {}
foreach instance [$block getInsts] {
    if {[string match *sdlclkp* [[$instance getMaster] getName]]} {
        lappend gates $instance
    }
}
set local_gates 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set index 0
    foreach group [split_sinks $sinks] {
        set x [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set y [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        set name "[$gate getName]_local$index"
        if {$index == 0} {
            set copy $gate
            $copy swapMaster $gate_master
        } else {
            set copy [odb::dbInst_create $block $gate_master $name]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "${name}_gclk"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
        }
        set leaf [odb::dbInst_create $block $leaf_master "${name}_leaf"]
        set leaf_net [odb::dbNet_create $block "${name}_leaf_clk"]
        $leaf_net setSigType CLOCK
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $leaf_net
        }
        [$leaf findITerm A] connect [[$copy findITerm GCLK] getNet]
        [$leaf findITerm X] connect $leaf_net
        place_at $copy $x $y
        place_at $leaf $x [expr {$y + [$gate_master getHeight]}]
        incr index
        incr local_gates
    }
}
global_connect
detailed_placement
puts "cts: [llength $gates] clock gates split into $local_gates local gates of at most $gate_sinks registers"

# Show where the clk_l2 tree starts
set block [ord::get_db_block]
set clock_pin [$block findBTerm clk_l2]
set pin_box [$clock_pin getBBox]
puts [format "cts: clk_l2 pin at (%.1f, %.1f) um, die centre line at x %.1f um" \
    [expr {[$pin_box xCenter] / 1000.0}] [expr {[$pin_box yCenter] / 1000.0}] \
    [expr {[[$block getDieArea] xCenter] / 1000.0}]]

# Build the trees
# The data macros' clk0 and both clocks of the tag macros are sinks of the clk_l2 tree, as the
# flops and the local gates are, so one skew bound covers them all. Only the clock ports' nets are
# named, so each local gate keeps its single leaf buffer. Inverters below a buffer at the root
# reached the farthest sinks about 0.4 ns sooner than clock buffers at the slow corner. Sign-off
# holds clock pins to 150 ps at the typical corner. Leaves of 32 registers with an aim of 0.25 ns
# at the slow corner reached 151.5 ps there, and leaves of 24 passed. The skew aim leaves room for
# routing under 0.6 ns. The slew aim of 0.20 ns keeps the builder's stages short: on the netlist
# of release 1.3 an aim of 0.25 ns gave stages with long wires and rows of delay pairs, a tree of
# 3.51 to 3.93 ns by the builder's own estimate and 0.66 ns of skew and 3.62 ns of insertion
# delay once routed, and 0.20 ns gave 2.89 to 3.14 ns, routed to 0.50 and 3.16 ns.
set clock_tree_skew 0.35
set clock_tree_slew 0.20
set clock_buffers {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set leaf_sinks 24
set root_nets [lmap port {clk_l2 clk_ring} {[[$block findBTerm $port] getNet] getName}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -max_skew $clock_tree_skew -max_slew $clock_tree_slew -sink_clustering_size $leaf_sinks \
    -apply_ndr none -clk_nets $root_nets

# Time ports against the built tree
set ::clock_tree_built 1
foreach {mode file} $modes {
    read_sdc -mode $mode $file
}
set_mode func
estimate_parasitics -placement

# Upsize the builder's leaves whose registers see a slow clock edge
# Sign-off holds register clock pins to 150 ps at the typical corner, about 0.58 of the slow
# corner's slew here. The builder sizes leaves for its own aim, and a clkinv_8 leaf at 0.263 ns
# on extracted wires reached 151.78 ps at the typical corner on run r12. Leaves over 0.22 ns on
# the estimate take a clkinv_16. Upsizing every leaf instead loaded the nets above them and added
# 0.14 ns of insertion delay.
set leaf_slew_limit 0.22
set strong_leaf sky130_fd_sc_hd__clkinv_16
set upsized 0
foreach leaf [get_cells clkbuf_leaf_*] {
    if {[get_property $leaf ref_name] eq $strong_leaf} {
        continue
    }
    set worst 0.0
    set leaf_net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
    foreach pin [get_pins -of_objects $leaf_net -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $pin] is_memory]
            || [string match *sdlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $leaf_slew_limit} {
        replace_cell $leaf $strong_leaf
        incr upsized
    }
}
puts "cts: $upsized builder leaves over $leaf_slew_limit ns upsized to $strong_leaf"
estimate_parasitics -placement

# Swap the buffers at the root for inverters, in pairs
# The builder puts clock buffers at the root, and a clkbuf_16 there took 0.43 to 0.56 ns at the
# slow corner, about twice a clkinv_16 on the same net. Swapping an even count keeps every
# register on the rising edge. The first inverter goes beside the pin, because the port's driving
# cell is weaker than a clkinv_16 on the wire to the builder's place for it.
set root_chain {}
set net [$clock_pin getNet]
while {[llength [set loads [net_loads $net]]] == 1} {
    set instance [[lindex $loads 0] getInst]
    if {[[$instance getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
        break
    }
    lappend root_chain $instance
    set net [[$instance findITerm X] getNet]
}
set strong_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set root_inverters {}
foreach instance [lrange $root_chain 0 [expr {[llength $root_chain] / 2 * 2 - 1}]] {
    set name [$instance getName]
    set input_net [[$instance findITerm A] getNet]
    set output_net [[$instance findITerm X] getNet]
    lassign [$instance getLocation] x y
    odb::dbInst_destroy $instance
    set inverter [odb::dbInst_create $block $strong_master $name]
    [$inverter findITerm A] connect $input_net
    [$inverter findITerm Y] connect $output_net
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    lappend root_inverters $inverter
}

# Split the last buffer of an odd chain into two inverters, the second halfway to its load
# One netlist gave a single clkbuf_16 at the pin driving a 1.4 mm wire to the tree above the
# spine, and the routed insertion delay reached 3.94 ns. Two inverters keep the edge's polarity.
if {[llength $root_chain] % 2} {
    set instance [lindex $root_chain end]
    set name [$instance getName]
    set input_net [[$instance findITerm A] getNet]
    set output_net [[$instance findITerm X] getNet]
    lassign [$instance getLocation] x y
    lassign [[[lindex [net_loads $output_net] 0] getInst] getLocation] load_x load_y
    odb::dbInst_destroy $instance
    set middle_net [odb::dbNet_create $block ${name}_between]
    $middle_net setSigType CLOCK
    set first [odb::dbInst_create $block $strong_master $name]
    [$first findITerm A] connect $input_net
    [$first findITerm Y] connect $middle_net
    $first setLocation $x $y
    $first setPlacementStatus PLACED
    set second [odb::dbInst_create $block $strong_master ${name}_second]
    [$second findITerm A] connect $middle_net
    [$second findITerm Y] connect $output_net
    $second setLocation [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]
    $second setPlacementStatus PLACED
    lappend root_inverters $first $second
}
if {[llength $root_inverters]} {
    set root [lindex $root_inverters 0]
    $root setLocation [expr {[$pin_box xCenter] - [$strong_master getWidth] / 2}] [expr {[$pin_box yMax] + 10000}]
}
global_connect
puts "cts: [llength $root_inverters] root buffers of clk_l2 swapped for clkinv_16"
estimate_parasitics -placement

# Move the upper stages of the clk_l2 tree to the middle of their loads
# On the netlist with the write's bank request held for tag room, the builder put the stage
# below the root pair 640 um west of the pin's column, and its eastern child 860 um east of it,
# so half the registers took a detour of some 1,700 um and the routed insertion delay reached
# 3.69 ns. The two stages below the root pair are moved, the lower first, to the middle of the
# box of their loads, so each level's wires split evenly between its branches.
set moved_levels 2
set levels {}
set frontier [list [$clock_pin getNet]]
for {set level 0} {$level <= $moved_levels} {incr level} {
    set next {}
    set cells {}
    foreach net $frontier {
        foreach iterm [net_loads $net] {
            set instance [$iterm getInst]
            set output [tree_output $instance]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            lappend next [$output getNet]
            lappend cells $instance
        }
    }
    lappend levels $cells
    set frontier $next
}
for {set level $moved_levels} {$level >= 1} {incr level -1} {
    foreach instance [lindex $levels $level] {
        set xs {}
        set ys {}
        foreach load [net_loads [[tree_output $instance] getNet]] {
            lassign [$load getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        place_at $instance [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    }
}
detailed_placement
estimate_parasitics -placement
puts "cts: [llength [concat {*}[lrange $levels 1 end]]] upper tree stages moved to the middle of their loads"

# Take out pairs of single-load inverters that stand together at the top of the clk_l2 tree
# On one netlist the builder put four single-load inverters in a row at the centre on the way to
# the west half, whose registers then came out up to 0.45 ns after the others (1.05 ns of skew).
# A pair within 200 um is a delay, not a repeater, and is taken out whole, so every register stays
# on the rising edge, and its loads move to the net that drove it. Only the five levels below the
# root inverters are searched, after the upper stages have moved, because the builder's
# single-load stages lower down balance nearby branches: taking every pair out left 1.3 ns of
# hold slack missing after the tree, and taking them out before the move pulled the root pair
# away from the pin's column.
set pair_levels 5
set pair_span 200000
proc single_load_inverter {instance} {
    if {![string match "*clkinv*" [[$instance getMaster] getName]]} {
        return 0
    }
    return [expr {[llength [net_loads [[tree_output $instance] getNet]]] == 1}]
}
set removed_pairs 0
if {[llength $root_inverters]} {
    set tree_top [[[lindex $root_inverters end] findITerm Y] getNet]
} else {
    set tree_top [$clock_pin getNet]
}

# Find the stages of the top levels once, so that stages that move up are not taken as well
set top_stages {}
set frontier [list $tree_top]
for {set level 0} {$level < $pair_levels} {incr level} {
    set next {}
    foreach net $frontier {
        foreach load [net_loads $net] {
            set stage [$load getInst]
            if {[tree_output $stage] ne "NULL"} {
                lappend top_stages [$stage getName]
                lappend next [[tree_output $stage] getNet]
            }
        }
    }
    set frontier $next
}

# Take out a single-load inverter and the inverter that it drives, both among those stages
foreach name $top_stages {
    set first [$block findInst $name]
    if {$first eq "NULL" || ![single_load_inverter $first]} {
        continue
    }
    set second [[lindex [net_loads [[tree_output $first] getNet]] 0] getInst]
    if {[lsearch -exact $top_stages [$second getName]] < 0
        || ![string match "*clkinv*" [[$second getMaster] getName]]} {
        continue
    }
    lassign [$first getLocation] first_x first_y
    lassign [$second getLocation] second_x second_y
    if {abs($first_x - $second_x) + abs($first_y - $second_y) > $pair_span} {
        continue
    }
    set input_net [[$first findITerm A] getNet]
    set middle_net [[tree_output $first] getNet]
    set output_net [[tree_output $second] getNet]
    set moved [net_loads $output_net]
    odb::dbInst_destroy $first
    odb::dbInst_destroy $second
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbNet_destroy $middle_net
    odb::dbNet_destroy $output_net
    incr removed_pairs
}
puts "cts: $removed_pairs pairs of single-load inverters taken out of the clk_l2 tree"
estimate_parasitics -placement

# Split the slow stages on the late branches of the clk_l2 tree, from the leaves up
# The builder leaves some of its inverters with up to 11 loads over a wide box, and their edges
# reach 0.4 to 0.65 ns at the slow corner, which slows the next stage too. A clkinv_8 over the
# limit takes a clkinv_16, and a clkinv_16 over it gets a copy on the same input, each driving the
# loads on its own side of their box. Only stages above a register within the window of the
# latest arrival are changed, because speeding up the early branches as well left 0.575 ns of
# skew once routed. The deepest stages go first, so each parent is judged with the inputs that
# its children finally have. The root pair and the stage below it stay single: a split there
# put both copies beside the pin with twice the wire, and every branch came 0.25 ns later.
set stage_slew_limit 0.20
set stage_window 0.20
set tree_cells {}
set depth 0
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
            if {[string match *sdlclkp* [[$instance getMaster] getName]] || [string match *_local*_leaf [$instance getName]]} {
                continue
            }
            dict lappend tree_cells $depth $instance
        }
    }
    set frontier $next
    incr depth
}
set stage_upsized 0
set stage_split 0
for {set level [expr {$depth - 1}]} {$level >= 0} {incr level -1} {
    if {![dict exists $tree_cells $level]} {
        continue
    }
    set ::latest_memo {}
    set overall [latest_below [lindex [net_loads [$clock_pin getNet]] 0]]
    foreach instance [dict get $tree_cells $level] {
        set master [[$instance getMaster] getName]
        set output [tree_output $instance]
        set output_net [$output getNet]
        set loads [net_loads $output_net]
        set slew [get_property [sta::find_pin "[$instance getName]/[[$output getMTerm] getName]"] slew_max]
        if {$level < 2 || $slew <= $stage_slew_limit || [llength $loads] < 2
            || [latest_below [$instance findITerm A]] < $overall - $stage_window} {
            continue
        }
        if {$master eq "sky130_fd_sc_hd__clkinv_8"} {
            $instance swapMaster $strong_master
            incr stage_upsized
            continue
        }
        if {$master ne "sky130_fd_sc_hd__clkinv_16"} {
            continue
        }
        set sinks {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
        set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
        set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
        set ordered [lsort -integer -index $axis $sinks]
        set copy [odb::dbInst_create $block $strong_master "[$instance getName]_split"]
        [$copy findITerm A] connect [[$instance findITerm A] getNet]
        set copy_net [odb::dbNet_create $block "[$output_net getName]_split"]
        $copy_net setSigType CLOCK
        [$copy findITerm Y] connect $copy_net
        foreach sink [lrange $ordered [expr {[llength $ordered] / 2}] end] {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $copy_net
        }
        lassign [$instance getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr stage_split
    }
    global_connect
    estimate_parasitics -placement
}
puts "cts: $stage_upsized tree stages upsized and $stage_split split over $stage_slew_limit ns"

# Report the tree before repair
report_clock_skew
report_clock_latency
report_check_types -max_delay -min_delay

# Repair setup, then hold with a margin for the fast corner
set setup_margin 0.05
set hold_margin 0.1
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalise
detailed_placement
check_placement -verbose

# Give trunk nets double width and spacing
# A trunk net drives only buffers, inverters and clock gates of the tree. A net that reaches
# the clock pin of a flop or a macro is a leaf net and keeps the default rule.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
proc clock_cell {instance} {
    set master [$instance getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { lappend outputs [$mterm getName] }
        }
    }
    return [expr {[llength $outputs] == 1 && ($inputs == 1 || $outputs eq "GCLK")}]
}
set frontier [list [$clock_pin getNet]]
set seen {}
set trunk_nets {}
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[$net getName] in $seen} {
        continue
    }
    lappend seen [$net getName]
    set drives_tree 0
    set drives_sink 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set instance [$iterm getInst]
        if {![clock_cell $instance]} {
            set drives_sink 1
            continue
        }
        set drives_tree 1
        foreach output [$instance getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend frontier [$output getNet]
            }
        }
    }
    if {$drives_tree && !$drives_sink} {
        lappend trunk_nets [$net getName]
    }
}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
puts "cts: clock_trunk rule on [llength $trunk_nets] of [llength $seen] clk_l2 nets"

# Report
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_design_area
report_check_types -max_delay -min_delay
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
puts [format "cts: setup %.3f ns, hold %.3f ns, setup TNS %.2f ns" \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]

save_stage 8_cts
