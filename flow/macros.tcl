# Macro placement of l2c

source [file join [file dirname [info script]] common.tcl]
open_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
lassign [ord::get_core_area] - core_y0 - -
lassign [keepout_box] keep_x0 keep_y0 keep_x1 keep_y1

# Find the macros by master and number them from their names
set data_macros [dict create]
set tag_macros [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $data_master && [regexp $macro_name_pattern [$inst getName] -> index]} {
        dict set data_macros $index $inst
    } elseif {$master eq $tag_master && [regexp $macro_name_pattern [$inst getName] -> index]} {
        dict set tag_macros $index $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "macros: [$inst getName] ($master) has no place in the floorplan"
    }
}
if {[lsort [dict keys $data_macros]] ne {0 1 2 3 4 5 6 7} || [lsort [dict keys $tag_macros]] ne {0 1}} {
    error "macros: expected data banks 0 to 7 and tags 0 and 1, found [dict keys $data_macros] and [dict keys $tag_macros]"
}

# Read the macro sizes
set data [[dict get $data_macros 0] getMaster]
set data_width [expr {[$data getWidth] / double($dbu)}]
set data_height [expr {[$data getHeight] / double($dbu)}]
set tag [[dict get $tag_macros 0] getMaster]
set tag_width [expr {[$tag getWidth] / double($dbu)}]
set tag_height [expr {[$tag getHeight] / double($dbu)}]

# Place a macro by its lower left corner. The north row stands above the
# last whole row, which place_macro refuses, so odb places them all.
proc place_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# Find the nearest position from a start, stepping down (-1) or up (1), at
# which an edge lies just short of a router cell line. An edge that faces
# down or west (low) then sits just below or left of a line, and one that
# faces up or east (high) just above or right of it.
proc snap_edge {value side step} {
    set value [expr {round($value * 100) / 100.0}]
    while 1 {
        set inset [expr {fmod($value, $::gcell)}]
        if {$side eq "low"} {
            set inset [expr {$::gcell - $inset}]
        }
        if {$inset >= $::edge_inset_min && $inset <= $::edge_inset_max} {
            return $value
        }
        set value [expr {round($value * 100 + $step) / 100.0}]
    }
}

# Set the columns. Bank k and bank k+4 share one, with the middle gap between
# banks 1 and 2. The gap shrinks where the die is too narrow for it. The west
# edges carry the port-0 select, clock and address pins, so each is snapped
# to a router cell line, which widens the spacing in a row by up to a cell.
set margin [expr {($die_x1 - $die_x0 - 4 * $data_width - 2 * $macro_spacing - $middle_gap - 4 * $gcell) / 2}]
set gap $middle_gap
set least_margin [expr {$row_halo_x + 2 * $tap_distance}]
if {$margin < $least_margin} {
    set gap [expr {$gap - 2 * ($least_margin - $margin)}]
    set margin $least_margin
}
set columns [list [snap_edge [expr {$die_x0 + $margin}] low 1]]
foreach step [list $macro_spacing $gap $macro_spacing] {
    lappend columns [snap_edge [expr {[lindex $columns end] + $data_width + $step}] low 1]
}
set east_margin [expr {$die_x1 - [lindex $columns 3] - $data_width}]
puts [format "macros: middle gap %.1f um, %.1f um west and %.1f um east of the rows" \
    [expr {[lindex $columns 2] - [lindex $columns 1] - $data_width}] [lindex $columns 0] $east_margin]

# Place group A on the south edge, its port 0 facing north, and group B on
# the north edge, facing south, with bank 7 below the keep-out
set south_y $core_y0
set north_y [expr {$die_y1 - ($core_y0 - $die_y0) - $data_height}]
set bank7_y [snap_edge [expr {$keep_y0 - $keepout_clearance - $data_height}] low -1]
for {set bank 0} {$bank < 8} {incr bank} {
    set x [lindex $columns [expr {$bank % 4}]]
    if {$bank < 4} {
        set y $south_y
        set orient MX
    } elseif {$bank < 7} {
        set y $north_y
        set orient R0
    } else {
        set y $bank7_y
        set orient R0
    }
    place_at [dict get $data_macros $bank] $x $y $orient
}

# Place the tags at the middle of the spine, port-1 edges facing across the
# channel. Their port-0 pins sit on the bottom and outer edges, which are put
# just short of router cell lines.
set spine_bottom [expr {$south_y + $data_height}]
set spine_top $north_y
set tag_y [snap_edge [expr {($spine_bottom + $spine_top - $tag_height) / 2}] low -1]
set middle [expr {($die_x0 + $die_x1) / 2}]
set tag0_x [snap_edge [expr {$middle - $tag_channel / 2 - $tag_width}] low -1]
set tag1_x [expr {[snap_edge [expr {$middle + $tag_channel / 2 + $tag_width}] high 1] - $tag_width}]
place_at [dict get $tag_macros 0] $tag0_x $tag_y R0
place_at [dict get $tag_macros 1] $tag1_x $tag_y MY

# Keep the strips beside the macro rows at the west and east edges free of
# cells. The port-0 select, clock and address pins of banks 0 and 4 face the
# west strips and need their room for wires, and the east strips lead nowhere.
set west_x [lindex $columns 0]
set east_x [expr {[lindex $columns 3] + $data_width}]
cut_rows_across $die_x0 $south_y $west_x [expr {$south_y + $data_height}]
cut_rows_across $die_x0 $north_y $west_x [expr {$north_y + $data_height}]
cut_rows_across $east_x $south_y $die_x1 [expr {$south_y + $data_height}]
cut_rows_across $east_x $bank7_y $die_x1 $die_y1

# Keep the pocket east of bank 6 and north of bank 7 free of cells. Logic
# there reaches the rest only through the gap between banks 6 and 7 and the
# strip under the keep-out, and jams both.
cut_rows_across [expr {[lindex $columns 2] + $data_width}] [expr {$bank7_y + $data_height}] $die_x1 $die_y1

# Keep a ring around the tags and the channel between them for wires. The
# channel carries the port-1 read data from the tags' north edges down to the
# lookup logic, and the ring the buses that pass round the tags.
cut_rows_across [expr {$tag0_x - $tag_ring}] [expr {$tag_y - $tag_ring}] \
    [expr {$tag1_x + $tag_width + $tag_ring}] [expr {$tag_y + $tag_height + $tag_ring}]

# Fix the macros
foreach inst [concat [dict values $data_macros] [dict values $tag_macros]] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-40s %-3s (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

save_stage 2_macros
