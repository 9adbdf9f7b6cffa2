# =============================================================================
# slvt_over_limit_top.def : top around four SLVT-heavy partitions
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cube_router ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 40000 ) ;
COMPONENTS 6 ;
    - u_link0 cube_link + PLACED ( 0 0 ) N ;
    - u_link1 cube_link + PLACED ( 30000 0 ) N ;
    - u_link2 cube_link + PLACED ( 60000 0 ) N ;
    - u_link3 cube_link + PLACED ( 90000 0 ) N ;
    - top_cell_0 INVx1_ASAP7_75t_R + PLACED ( 1080 30000 ) N ;
    - top_cell_1 INVx1_ASAP7_75t_R + PLACED ( 1620 30000 ) N ;
END COMPONENTS
END DESIGN
