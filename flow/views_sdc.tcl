# Hand-off constraints of l2c, one mode a session

source [file join [file dirname [info script]] common.tcl]
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)

# Time the routed block at the slow corner
read_views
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
read_spef [file join $views_dir $design\_ss_100C_1v60.spef]

# Resolve the port budgets on the routed tree
# The budgets name the register clock pin nearest the mean arrival, which only the built tree
# gives, so the written file holds that pin in place of the procedure that found it.
set ::clock_tree_built 1
read_constraints
report_check_types -max_delay -min_delay

# Write the constraints
set sdc [file join $views_dir $design\_$mode.sdc]
write_sdc -digits 4 $sdc
set channel [open $sdc]
set body [read $channel]
close $channel
set channel [open $sdc w]
puts $channel "# Constraints of l2c in the $mode mode, written by the timing tool from constraints/$mode.sdc"
puts $channel "# on the routed layout at ss_100C_1v60, with the port budgets resolved to register clock pins."
puts -nonewline $channel $body
close $channel
puts "views: $mode constraints written with [regexp -all {reference_pin} $body] referenced port budgets"
