VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hmg_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 CoreSite 2400 3780 N DO 250 BY 1 STEP 480 0 ;
TRACKS X 420 DO 476 STEP 420 LAYER Metal2 ;
TRACKS Y 480 DO 208 STEP 480 LAYER Metal3 ;
COMPONENTS 6 ;
    - u_tile0 hmg_tile + FIXED ( 5000 10000 ) FN ;
    - u_tile1 hmg_tile + FIXED ( 60000 10000 ) N ;
    - u_tile2 hmg_tile + FIXED ( 115000 10000 ) N ;
    - u_tile3 hmg_tile + FIXED ( 55000 55000 ) FS ;
    - buffer_a test_cell + PLACED ( 40000 70000 ) N ;
    - buffer_b test_cell + PLACED ( 150000 80000 ) N ;
END COMPONENTS
PINS 1 ;
    - hclk_a + NET hclk_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 80000 ) N ;
END PINS
NETS 1 ;
    - hclk_a ( PIN hclk_a ) ( buffer_a A )
      + USE SIGNAL ;
END NETS
END DESIGN
