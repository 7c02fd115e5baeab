# Hand-off views of l2c, one corner a session

source [file join [file dirname [info script]] common.tcl]
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Read the views of this corner alone
# A session with several corners would give every timing model the slow corner's clock-to-output.
set corner_files [dict create \
    ss_100C_1v60 [list $liberty_files max] \
    tt_025C_1v80 [list $::env(TYPICAL_LIBERTY_FILES) nom] \
    ff_n40C_1v95 [list $::env(FAST_LIBERTY_FILES) min]]
lassign [dict get $corner_files $corner] corner_liberty_files rules_side
foreach lib $corner_liberty_files {
    read_liberty $lib
}

# Read the routed layout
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

# Extract with the rules of this corner
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES).$rules_side.calibre
set spef [file join $views_dir $design\_$corner.spef]
write_spef $spef
read_spef $spef

# Time against an SDC without driving cells
# The timing model would otherwise count the clock port's driving cell into every arc.
set ::clock_tree_built 1
set model_sdc [file join $flow_dir $design\_model_$corner.sdc]
set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $model_sdc w]
foreach line $lines {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $channel $line
    }
}
close $channel
read_sdc $model_sdc
report_check_types -max_delay -min_delay

# Write the timing model
write_timing_model -library_name $design\_$corner [file join $views_dir $design\_$corner.lib]
puts "views: timing model and parasitics of $corner written"

# Write the netlist once, without fill
# Fill cells have no timing view, so they are found among the layout's masters.
if {[info exists ::env(VIEW_SHARED)] && $::env(VIEW_SHARED)} {
    set fill_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match sky130_fd_sc_hd__fill_* [$master getName]]} {
                lappend fill_masters [$master getName]
            }
        }
    }
    write_verilog -remove_cells $fill_masters [file join $views_dir $design.v]
    puts "views: netlist written without [llength $fill_masters] fill masters"
}
