# =============================================================================
# census_unclassed_link.def : partition with one buffer of no known origin
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cube_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
    - u_core.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - _00101_ NAND2x1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - _00102_ INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - input3 BUFx2_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - clkbuf_0_core_clk BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - eco_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 6750 1080 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
END COMPONENTS
END DESIGN
