# Layout that breaks the floorplan in several ways: bank 2 unmirrored, a cell,
# a row and a met5 strap in the keep-out, a memory master pin on the west edge,
# a core pin on met5, a core pin 0.03 um from the met3 pad of a grid via, too
# few cells for the utilization and no scan chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2c ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3190100 2133150 ) ;
ROW ROW_0 unithd 0 5440 N DO 6935 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 0 2127680 FS DO 6935 BY 1 STEP 460 0 ;
COMPONENTS 13 ;
    - u_cache.u_banks.g_bank\[0\].u_data.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 42780 5440 ) FS ;
    - u_cache.u_banks.g_bank\[1\].u_data.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 756240 5440 ) FS ;
    - u_cache.u_banks.g_bank\[2\].u_data.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1750760 5440 ) N ;
    - u_cache.u_banks.g_bank\[3\].u_data.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2464220 5440 ) FS ;
    - u_cache.u_banks.g_bank\[4\].u_data.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 42780 1711170 ) N ;
    - u_cache.u_banks.g_bank\[5\].u_data.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 756240 1711170 ) N ;
    - u_cache.u_banks.g_bank\[6\].u_data.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1750760 1711170 ) N ;
    - u_cache.u_banks.g_bank\[7\].u_data.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2464220 1268800 ) N ;
    - u_cache.u_tags.g_macro\[0\].u_tag.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1069960 868600 ) N ;
    - u_cache.u_tags.g_macro\[1\].u_tag.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1610460 868600 ) FN ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 100280 5440 ) N ;
    - u_cache.u_lane.hit_way\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500000 600000 ) N ;
    - u_stray sky130_fd_sc_hd__inv_1 + PLACED ( 3000000 2000000 ) N ;
END COMPONENTS
VIAS 1 ;
    - via4_5_1600_480_1_4_400_400 + VIARULE M3M4_PR + CUTSIZE 200 200  + LAYERS met3 via3 met4  + CUTSPACING 200 200  + ENCLOSURE 90 60 100 65  + ROWCOL 1 4  ;
END VIAS
PINS 5 ;
    - core0_req_valid + NET core0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 800000 ) N ;
    - core1_req_valid + NET core1_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + PLACED ( 800 900000 ) N ;
    - mem_awvalid + NET mem_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1000000 ) N ;
    - core1_rsp_rdata[91] + NET core1_rsp_rdata[91] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 432820 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -400 ) ( 70 400 )
        + PLACED ( 1600000 400 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VPWR ) + USE POWER
      + ROUTED met5 3200 + SHAPE STRIPE ( 0 1868640 ) ( 3190100 1868640 )
      NEW met4 1600 + SHAPE STRIPE ( 1155 5440 ) ( 1155 2127680 )
      NEW met3 0 + SHAPE STRIPE ( 1155 432480 ) via4_5_1600_480_1_4_400_400 ;
END SPECIALNETS
NETS 3 ;
    - core0_req_valid ( PIN core0_req_valid ) ( u_stray A ) + USE SIGNAL ;
    - core1_rsp_rdata[91] ( PIN core1_rsp_rdata[91] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
