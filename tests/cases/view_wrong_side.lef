# =============================================================================
# view_wrong_side.lef : partition abstract with misplaced clock pins
# =============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO cube_link
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.000 0.000 10.024 0.192 ;
    END
  END core_clk
  PIN rx_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.000 0.000 5.024 0.192 ;
    END
  END rx_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  2.000 0.264 2.120 20.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  3.000 0.264 3.120 20.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT  0 0 20 20 ;
  END
END cube_link
END LIBRARY
