# =============================================================================
# slvt_over_limit_link.def : partition with SLVT on four of ten cells
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cube_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
    - cell_0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - cell_1 INVx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - cell_2 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - cell_3 NAND2x1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - cell_4 NAND2x1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - cell_5 NAND2x1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
    - cell_6 BUFx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - cell_7 BUFx2_ASAP7_75t_SL + PLACED ( 4860 1080 ) N ;
    - cell_8 BUFx2_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - cell_9 BUFx2_ASAP7_75t_SL + PLACED ( 5940 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
