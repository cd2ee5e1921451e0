VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.48 ;
  WIDTH 0.16 ;
END Metal1

LAYER Via1
  TYPE CUT ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.42 ;
  WIDTH 0.2 ;
END Metal2

LAYER OVERLAP
  TYPE OVERLAP ;
END OVERLAP

END LIBRARY
