VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.42 ;
  WIDTH 0.2 ;
END Metal2

LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.48 ;
  WIDTH 0.2 ;
END Metal3

SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite

MACRO hmg_tile
  CLASS BLOCK ;
  SIZE 50 BY 40 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER Metal3 ;
        RECT 0 35 0.6 35.3 ;
    END
  END clk
END hmg_tile

MACRO test_cell
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER Metal2 ;
        RECT 0.2 1 0.4 2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal2 ;
        RECT 1 1 1.2 2 ;
    END
  END Y
END test_cell

END LIBRARY
