# =============================================================================
# pin_wrong_edge.def : partition outline with rx_clk on the south edge
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cube_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 89856 27540 ) ;
PINS 3 ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + FIXED ( 30012 0 ) N ;
    - tx_clk + NET tx_clk + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 0 )
        + FIXED ( 60012 27540 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + FIXED ( 45012 0 ) N ;
END PINS
NETS 3 ;
    - rx_clk ( PIN rx_clk ) + USE SIGNAL ;
    - tx_clk ( PIN tx_clk ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) + USE CLOCK ;
END NETS
END DESIGN
