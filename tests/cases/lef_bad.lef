VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# Four faults: a height short of the frozen outline, dma_awvalid on the west
# edge, clk_l2 with USE SIGNAL, and a met2 obstruction inside the northeast keep-out

MACRO l2c
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN l2c 0 0 ;
  SIZE 3373.64 BY 2200 ;
  SYMMETRY X Y ;
  PIN clk_l2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 1686.75 0 1686.89 0.49 ;
    END
  END clk_l2
  PIN clk_ring
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER met2 ;
        RECT 1686.75 2248.5 1686.89 2248.99 ;
    END
  END clk_ring
  PIN core0_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 1000 0.8 1000.3 ;
    END
  END core0_req_valid
  PIN dma_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 1200 0.8 1200.3 ;
    END
  END dma_awvalid
  PIN mem_arvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 3372.84 900 3373.64 900.3 ;
    END
  END mem_arvalid
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 1700 2248.5 1700.14 2248.99 ;
    END
  END ring_in_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT 0 17.44 3373.64 20.64 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT 0 44.64 3373.64 47.84 ;
    END
  END VSS
  OBS
    LAYER met1 ;
      RECT 0 0 3373.64 1799.19 ;
      RECT 0 1799.19 2923.84 2248.99 ;
    LAYER met2 ;
      RECT 0 0 3373.64 1799.19 ;
      RECT 0 1799.19 2923.84 2248.99 ;
      RECT 3000 1900 3100 2000 ;
    LAYER met3 ;
      RECT 0 0 3373.64 1799.19 ;
      RECT 0 1799.19 2923.84 2248.99 ;
    LAYER met4 ;
      RECT 0 0 3373.64 1799.19 ;
      RECT 0 1799.19 2923.84 2248.99 ;
  END
END l2c

END LIBRARY
