# Well taps of l2c

source [file join [file dirname [info script]] common.tcl]
open_stage 3_pins

# Cut the rows around the macros by the halos and tap what is left. Row
# pieces shorter than a tap distance are dropped, because the cutting can
# leave slivers between neighbouring halos that get cells but no tap.
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width $tap_distance

save_stage 4_taps
