VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 0 ) ( 100000 27500 ) ( 65000 27500 ) ( 65000 50000 ) ( 0 50000 ) ;
END DESIGN
