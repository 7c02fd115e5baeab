# Floorplan of l2c

source [file join [file dirname [info script]] common.tcl]

# Read the design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_views
read_verilog $netlist
link_design $design
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the areas, flops at the size of their scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[regexp $flop_pattern [$master getName]]} {
        set master [[ord::get_db] findMaster [regsub $flop_pattern [$master getName] $scan_twin]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Work out the taps' share of the rows, one tap every two tap distances
set tap [[ord::get_db] findMaster $tap_master]
set tap_share [expr {[$tap getWidth] / double(2 * $tap_distance * $dbu)}]

# Leave a margin below the rows that puts the south row's top edges just
# above a router cell line. The same margin above the north row lets the tie
# cells reach its port-1 pins on the top edges.
set site_width [expr {[$tap getWidth] / double($dbu)}]
set row_height [expr {[$tap getHeight] / double($dbu)}]
set data [[ord::get_db] findMaster $data_master]
set data_height [expr {[$data getHeight] / double($dbu)}]
set margin 0.0
while {fmod($margin + $data_height, $gcell) < $edge_inset_min || fmod($margin + $data_height, $gcell) > $edge_inset_max} {
    set margin [expr {$margin + $row_height / 8}]
}

# Size the die for the target utilization of the placed design, taps and
# repair included. The core less the keep-out is aspect times the height
# squared, less the margins' strips and keepout_share squared of the height
# squared, which gives a quadratic in the height.
set placed_area [expr {$cell_area * (1 + $repair_growth)}]
set free_area [expr {($placed_area + $macro_area * (1 - $tap_share)) / ($utilization - $tap_share)}]
set quadratic [expr {$aspect - $keepout_share * $keepout_share}]
set height [expr {($aspect * $margin + sqrt(pow($aspect * $margin, 2) + $quadratic * $free_area)) / $quadratic}]
puts [format "floorplan: cells %.0f um2 and %.0f um2 after repair, macros %.0f um2, taps %.2f%% of the rows" \
    $cell_area $placed_area $macro_area [expr {100 * $tap_share}]]

# Raise the top until the north row's bottom edges sit just below a cell line
set height [expr {ceil($height * 100) / 100.0}]
while 1 {
    set inset [expr {$gcell - fmod($height - $margin - $data_height, $gcell)}]
    if {$inset >= $edge_inset_min && $inset <= $edge_inset_max} {
        break
    }
    set height [expr {round($height * 100 + 1) / 100.0}]
}

# Widen the die to the aspect of the final height
set width [expr {ceil($aspect * $height / $site_width) * $site_width}]
if {[llength $frozen_die] == 2} {
    lassign $frozen_die width height
}
puts [format "floorplan: die %.2f x %.2f um, margin %.2f um north and south, keep-out %.2f um" \
    $width $height $margin [expr {$keepout_share * $height}]]

# Make the die, rows and tracks
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $margin $width [expr {$height - $margin}]] -site $site
make_tracks

lassign [keepout_box] keep_x0 keep_y0 keep_x1 keep_y1

# Close the keep-out to wires on every layer
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer \
            [expr {round($keep_x0 * $dbu)}] [expr {round($keep_y0 * $dbu)}] \
            [expr {round($keep_x1 * $dbu)}] [expr {round($keep_y1 * $dbu)}]
    }
}

# Close the keep-out to cells, and cut the rows short of it, since the rails
# run on past a row's end
cut_rows_across [expr {$keep_x0 - $keepout_space}] [expr {$keep_y0 - $keepout_space}] $keep_x1 $keep_y1

# Swap the flops for scan flops
source [file join [file dirname [info script]] scan.tcl]
scan_swap

save_stage 1_floorplan
