# Layout settings of l2c

# Design
set design l2c

# Cells
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1

# Cells that get a free site each side in legalisation. The tie cell breaks
# npc.2 beside some cells, and so does and2_0 with an o21ai abutting its west
# side (six markers in the sign-off DRC of a routed run).
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set data_master sky130_sram_2kbyte_1rw1r_32x512_8
set tag_master sky130_sram_1kbyte_1rw1r_32x256_8
set dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
}

# Macro instances by name. Each macro is u_macro inside its wrapper, and
# synthesis keeps the generate index of the wrapper (g_bank[5], g_macro[1])
# as the last number before it, which gives the bank or tag number.
set macro_name_pattern {(\d+)\D*[./]u_macro$}

# Outline. Until RTL freeze it follows the netlist. At freeze, set the die
# that the floorplan stage prints here as {width height}, so that later
# netlists keep it.
set utilization 0.45
set utilization_tolerance 0.01
set aspect 1.5
set frozen_die {3373.64 2248.99}
set keepout_share 0.2
set keepout_space 2.0

# Repair at placement adds this share to the synthesized cell area, and the
# outline is sized for the placed design. With the fitted wire estimates it
# added 125,000 um2 to 356,000 um2, against 0.16 with the LEF's values.
set repair_growth 0.35

# Router cell lines. The global router's cell is 15 met2 pitches, and a
# cell that a macro edge crosses near its middle keeps little capacity, so
# each edge that carries SRAM pins is put 0.8 to 1.5 um past a cell line.
set gcell 6.9
set edge_inset_min 0.8
set edge_inset_max 1.5

# Macros
set macro_spacing 30.0
set middle_gap 360.0
set keepout_clearance 20.0
set macro_halo 2.0

# The channel between the tags carries the 64 port-1 read data bits from
# their north edges down to the lookup logic, with the port-1 address and
# select. At about 2.3 usable vertical tracks a micron on met2 and met4 that
# needs some 50 um. A 30 um channel overflowed at global route.
set tag_channel 60.0

# Rows stay this far from the macros. The side halo is half the spacing in
# a macro row, so those channels keep no rows and carry wires only, and the
# pin edges keep two router cells free for their wires. With 10 um, the
# corners at the mouths of the middle gaps kept a few edges over at global
# route. The tags get a wide ring free of rows, because the buses between the
# lookup logic under them and the lanes to the west turn round their lower
# corners. That corner kept about 100 edges over with a ring of 15 um, 50
# with 25 um, 8 to 19 with 60 um and none with 80 um.
set row_halo_x 15.0
set row_halo_y 15.0
set tag_ring 80.0

# Pins
set pin_hor_layer met3
set pin_ver_layer met2
set pin_clearance 10.0
set pin_sides {
    left   {core0_* core1_* core_irq}
    bottom {dma_* clk_l2 rst_l2_n test_mode scan_en scan_in* scan_out*}
    right  {mem_*}
    top    {ring_* clk_ring rst_ring_n}
}

# Taps, every 28 um in each row with alternate rows offset by half, so that
# no cell is more than 14 um from a tap against the kit's 15 um
set tap_distance 14

# Power grid. Each met5 strap feeds a band as tall as its pitch across the
# die from both ends. At 6 mW for each macro and about as much again for the
# logic, the block draws some 70 mA over 7 mm2. A 3.2 um strap at a pitch of
# 54.4 um then drops about 0.3% of 1.8 V at its middle, and about 1% beside
# the keep-out, where it is fed from the west end only.
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.14
set strap5_width 3.2
set strap5_pitch 54.4

# No met4 strap comes closer than this to the west and east core edges. The
# via stacks of a strap put met3 pads on every rail, and a strap at 1.2 um
# left its pads within 0.03 um of the core port pins on met3 at the edge.
set strap4_edge_clearance 5.0

# Placement. The cells fill about 14% of the free rows once repaired, so
# this target spreads them evenly over the spine. At 0.2 and 0.3 they
# gathered in the band under the tags, as at 0.55, and global route
# overflowed by 115 to 1,077 edges.
set place_density 0.15
set pad_left 1
set pad_right 1

# Wire estimates, fitted to extraction of a routed run with the max rules
# over 19,315 nets (kohm and pF per um). The LEF's values give about half the
# capacitance, and half the resistance on met1 and met2. Clock wires take the
# trunk rule's double width.
set layer_rc {
    met1 1.63e-3 1.80e-4
    met2 1.65e-3 1.65e-4
    met3 1.78e-4 1.81e-4
    met4 1.80e-4 1.57e-4
}
set via_resistance 6.1e-3
set clock_wire_rc {9.0e-5 1.9e-4}

# Routing. Capacity is held back on met1 and met2 for the cells' pin access,
# and little on met3 and met4, which carry long straight runs. Pin access
# grows with cell density, and the spine is filled to about 15%, so met1 and
# met2 keep back 0.3 where a block packed to half would keep back about 0.45.
# At 0.45, two or three edges at macro corners stayed one track over, and with
# 0.35 on met2 two edges stayed one track over, one of them in the column of
# port buffers along the west edge.
set signal_layers met1-met4
set clock_layers met3-met4
set layer_adjustments {met1 0.3 met2 0.3 met3 0.1 met4 0.1}

# Scan
set flop_pattern {__(e?df)}
set scan_twin {__s\1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk_l2 {0 1 2 3 4 5 6 7} clk_ring {8}}
set scan_port_buffer sky130_fd_sc_hd__buf_2
set port_buffer sky130_fd_sc_hd__buf_4
set port_buffer_masters {
    sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
}

# First stages of l2c_sync and l2c_reset_sync, both named stage1 in the
# wrappers. Synthesis keeps the register names, so the netlist has at least
# the two reset synchronisers.
set sync_first_stage_pattern {(^|[./])stage1(\\?\[\d+\\?\])?(\$|$)}
set sync_first_stage_min 2
