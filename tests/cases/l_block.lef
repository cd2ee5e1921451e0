VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO l_block
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT  0 40 0.5 40.2 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20 0 20.2 0.5 ;
    END
  END data_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal2 ;
        RECT  0 5 100 6 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 50 ;
    LAYER Metal2 ;
     RECT  0 0 65 50 ;
     RECT  65 0 100 50 ;
  END
END l_block

END LIBRARY
