# Power grid of l2c

source [file join [file dirname [info script]] common.tcl]
open_stage 4_taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_core_area] core_x0 - core_x1 -

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put a VDD and a VSS met4 strap in the channel between banks 2 and 3, which
# runs the full height through the gap between banks 6 and 7. Those straps tie
# the met5 straps beside the keep-out to the ones below. The offset counts to
# a strap's centre line.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $data_master && [regexp $macro_name_pattern [$inst getName] -> index]} {
        set box [$inst getBBox]
        dict set bank_x $index [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
set tie_x [expr {([lindex [dict get $bank_x 2] 1] + [lindex [dict get $bank_x 3] 0]) / 2}]
set strap4_offsets [dict create \
    VDD [expr {fmod($tie_x - $core_x0 - $strap4_pitch / 4, $strap4_pitch)}] \
    VSS [expr {fmod($tie_x - $core_x0 + $strap4_pitch / 4, $strap4_pitch)}]]

# Keep the straps of each net off the west and east edges, where their via
# stacks would crowd the pins
set core_width [expr {$core_x1 - $core_x0}]
set strap4_counts [dict create]
dict for {net offset} $strap4_offsets {
    while {$offset - $strap4_width / 2 < $strap4_edge_clearance} {
        set offset [expr {$offset + $strap4_pitch}]
    }
    set room [expr {$core_width - $strap4_edge_clearance - $strap4_width / 2 - $offset}]
    dict set strap4_offsets $net $offset
    dict set strap4_counts $net [expr {int(floor($room / $strap4_pitch)) + 1}]
    puts [format "pdn: %d met4 straps of %s from %.3f um, at least %.1f um inside the core edges" \
        [dict get $strap4_counts $net] $net [expr {$core_x0 + $offset}] $strap4_edge_clearance]
}

# Define the core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
foreach net {VDD VSS} {
    add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -nets $net \
        -offset [dict get $strap4_offsets $net] -number_of_straps [dict get $strap4_counts $net]
}
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch \
    -offset [expr {$strap5_pitch / 4}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the macro rings from the met5 straps
define_pdn_grid -name sram -macro -cells [list $data_master $tag_master] \
    -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# Build and check the grid
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_pdn
