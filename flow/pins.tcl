# Pin placement of l2c

source [file join [file dirname [info script]] common.tcl]
open_stage 2_macros
set block [ord::get_db_block]
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1

# Find the edges of the data macros that bound the pin ranges
proc bank_box {bank} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::data_master
            && [regexp $::macro_name_pattern [$inst getName] -> index] && $index == $bank} {
            set box [$inst getBBox]
            return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    error "pins: no data macro for bank $bank"
}
lassign [bank_box 0] - - - south_top
lassign [bank_box 1] - - gap_x0 -
lassign [bank_box 2] gap_x1 - - -
lassign [bank_box 4] - north_bottom - -
lassign [bank_box 7] - bank7_bottom - -

# Set the ranges: core ports west within the spine, DMA and test south in
# the middle gap, memory master east below bank 7, ring north in the middle gap
set ranges [dict create \
    left   [list [expr {$south_top + $pin_clearance}] [expr {$north_bottom - $pin_clearance}]] \
    bottom [list [expr {$gap_x0 + $pin_clearance}] [expr {$gap_x1 - $pin_clearance}]] \
    right  [list [expr {$south_top + $pin_clearance}] [expr {$bank7_bottom - $pin_clearance}]] \
    top    [list [expr {$gap_x0 + $pin_clearance}] [expr {$gap_x1 - $pin_clearance}]]]

# Place the clock pins at the middle of their gaps
set middle [expr {($gap_x0 + $gap_x1) / 2}]
place_pin -pin_name clk_l2 -layer $pin_ver_layer -location [list $middle $die_y0] -force_to_die_boundary
place_pin -pin_name clk_ring -layer $pin_ver_layer -location [list $middle $die_y1] -force_to_die_boundary

# Sort the other ports by side
set names [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk_l2 clk_ring}} {
        continue
    }
    set found 0
    dict for {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict lappend names $side $name
                set found 1
                break
            }
        }
        if {$found} {
            break
        }
    }
    if {!$found} {
        error "pins: port $name has no side"
    }
}
dict for {side ports} $names {
    lassign [dict get $ranges $side] begin end
    puts [format "pins: %d on the %s edge from %.1f to %.1f um" [llength $ports] $side $begin $end]
    set_io_pin_constraint -pin_names $ports -region $side:$begin-$end
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

save_stage 3_pins
