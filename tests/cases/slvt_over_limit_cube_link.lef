# =============================================================================
# slvt_over_limit_cube_link.lef : bare partition outline for the census case
# =============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO cube_link
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
END cube_link
END LIBRARY
