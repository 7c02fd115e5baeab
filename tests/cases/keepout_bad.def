# Written by hand. The die is the block's, so the keep-out runs from
# (2923.84, 1799.19) to (3373.64, 2248.99) um. One inverter and one trunk
# segment are inside it. The trunk segment's centre line lies 0.2 um south of
# the square, and only the rule's 0.6 um width carries its edge across. The
# same segment tapered to the default width stays outside. Every other shape
# ends exactly on the square's edge, which does not count as inside.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2c ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3373640 2248990 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER met3 WIDTH 600 SPACING 600
      + LAYER met4 WIDTH 600 SPACING 600
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - u_keepout_inv sky130_fd_sc_hd__inv_1 + PLACED ( 3000000 2000000 ) N ;
    - u_west_inv sky130_fd_sc_hd__inv_1 + PLACED ( 2922460 1900000 ) N ;
    - FILLER_south sky130_fd_sc_hd__fill_1 + SOURCE DIST + PLACED ( 3000000 1796470 ) FS ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 100280 5440 ) N ;
END COMPONENTS
PINS 2 ;
    - mem_awvalid + NET mem_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 3373240 1799040 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -400 ) ( 70 400 )
        + PLACED ( 2923770 2248590 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VPWR ) + USE POWER
      + ROUTED met5 3200 + SHAPE STRIPE ( 0 2195040 ) ( 2923840 2195040 )
      NEW met4 1600 + SHAPE STRIPE ( 2915000 1812640 ) ( * 2196640 )
      NEW met4 0 + SHAPE STRIPE ( 2915000 2195040 ) M4M5_PR
      NEW met1 480 + SHAPE FOLLOWPIN ( 2000000 1799430 ) ( 2923840 1799430 ) ;
END SPECIALNETS
NETS 2 ;
    - mem_awvalid ( PIN mem_awvalid ) ( u_west_inv Y ) + USE SIGNAL
      + ROUTED met1 ( 2900000 1900500 ) ( 2923770 * )
      NEW met2 ( 2923770 1799040 ) ( * 1900500 )
      NEW met1 ( 2923680 1900500 ) M1M2_PR ;
    - clknet_0_clk_l2 ( u_west_inv A ) ( u_keepout_inv A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met3 ( 2950000 1798990 ) ( 3100000 * )
      NEW met3 TAPER ( 2950000 1798990 ) ( 3100000 * )
      NEW met3 ( 3100000 1798990 ) RECT ( -400 -500 0 -200 ) ;
END NETS
END DESIGN
