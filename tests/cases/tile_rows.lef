VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite

MACRO test_sram
  CLASS BLOCK ;
  SIZE 48 BY 37.8 ;
END test_sram

MACRO test_cell
  CLASS CORE ;
  SIZE 5.76 BY 3.78 ;
END test_cell

MACRO sg13g2_decap_8
  CLASS CORE SPACER ;
  SIZE 3.84 BY 3.78 ;
END sg13g2_decap_8

MACRO sg13g2_fill_2
  CLASS CORE SPACER ;
  SIZE 0.96 BY 3.78 ;
END sg13g2_fill_2

END LIBRARY
