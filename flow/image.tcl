# Layout picture of l2c

source [file join [file dirname [info script]] settings.tcl]
set tech_lef $::env(TECH_LEF)
set cell_lef $::env(CELL_LEF)
set macro_lefs $::env(MACRO_LEFS)
set image_def $::env(IMAGE_DEF)
set image_png $::env(IMAGE_PNG)
set resolution $::env(IMAGE_RESOLUTION)

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $image_def

# Show cells, macros, pins and the keep-out, without wires and taps, or
# the clock nets alone
set clock_only [expr {[info exists ::env(IMAGE_CLOCK)] && $::env(IMAGE_CLOCK)}]
set options [list \
    "Nets/Signal" false \
    "Nets/Clock" [expr {$clock_only ? "true" : "false"}] \
    "Nets/Power" false \
    "Nets/Ground" false \
    "Instances/Physical/*" false \
    "Misc/Instances/Names" [expr {$clock_only ? "false" : "true"}]]
set arguments {}
foreach {control value} $options {
    lappend arguments -display_option [list $control $value]
}
save_image -resolution $resolution {*}$arguments $image_png
