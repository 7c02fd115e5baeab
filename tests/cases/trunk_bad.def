VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER met3 WIDTH 600 SPACING 600
      + LAYER met4 WIDTH 300 SPACING 300
    ;
END NONDEFAULTRULES
COMPONENTS 5 ;
    - root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 100000 10880 ) N ;
    - leaf_west sky130_fd_sc_hd__clkbuf_8 + PLACED ( 40000 54400 ) N ;
    - leaf_east sky130_fd_sc_hd__clkbuf_8 + PLACED ( 160000 54400 ) N ;
    - flop_west sky130_fd_sc_hd__dfxtp_1 + PLACED ( 30000 70720 ) N ;
    - flop_east sky130_fd_sc_hd__dfxtp_1 + PLACED ( 170000 70720 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_l2 + NET clk_l2 + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 100050 1000 ) N ;
END PINS
NETS 4 ;
    - clk_l2 ( PIN clk_l2 ) ( root A ) + USE CLOCK
      + ROUTED met2 ( 100050 1000 ) ( * 12000 ) ;
    - clknet_0_clk_l2 ( root X ) ( leaf_west A ) ( leaf_east A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met3 ( 41000 40000 ) ( 161000 * )
      NEW met4 ( 101000 12000 ) ( * 40000 )
      NEW met4 TAPER ( 41000 40000 ) ( * 55000 )
      NEW met4 ( 161000 40000 ) ( * 55000 )
      NEW met1 ( 161000 30000 ) ( 190000 * ) ;
    - clknet_leaf_west ( leaf_west X ) ( flop_west CLK ) + USE CLOCK
      + ROUTED met1 ( 45000 55000 ) ( 30500 * ) ( * 71500 ) ;
    - clknet_leaf_east ( leaf_east X ) ( flop_east CLK ) + USE CLOCK
      + ROUTED met1 ( 165000 55000 ) ( 170500 * ) ( * 71500 ) ;
END NETS
END DESIGN
