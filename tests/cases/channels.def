VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hmg_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 170000 ) ;
TRACKS X 2000 DO 60 STEP 4000 LAYER Metal2 ;
TRACKS Y 2000 DO 42 STEP 4000 LAYER Metal3 ;
COMPONENTS 4 ;
    - u_tile0 hmg_tile + FIXED ( 0 40000 ) FN ;
    - u_tile1 hmg_tile + FIXED ( 90000 40000 ) N ;
    - u_tile2 hmg_tile + FIXED ( 180000 40000 ) N ;
    - u_tile3 hmg_tile + FIXED ( 90000 120000 ) FS ;
END COMPONENTS
PINS 18 ;
    - a0_s + NET lane_a0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 55000 0 ) N ;
    - a0_n + NET lane_a0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 55000 100000 ) N ;
    - a1_s + NET lane_a1 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 61000 0 ) N ;
    - a1_n + NET lane_a1 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 61000 100000 ) N ;
    - a2_s + NET lane_a2 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 67000 0 ) N ;
    - a2_n + NET lane_a2 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 67000 100000 ) N ;
    - a3_s + NET lane_a3 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 73000 0 ) N ;
    - a3_n + NET lane_a3 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 73000 100000 ) N ;
    - a4_s + NET lane_a4 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 79000 0 ) N ;
    - a4_n + NET lane_a4 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 79000 100000 ) N ;
    - a5_s + NET lane_a5 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 85000 0 ) N ;
    - a5_n + NET lane_a5 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 85000 100000 ) N ;
    - s0_w + NET spine_0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 60000 90000 ) N ;
    - s0_e + NET spine_0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 200000 90000 ) N ;
    - s1_w + NET spine_1 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 60000 110000 ) N ;
    - s1_e + NET spine_1 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 200000 110000 ) N ;
    - t0_s + NET arm_0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 70000 100000 ) N ;
    - t0_n + NET arm_0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 70000 165000 ) N ;
END PINS
NETS 9 ;
    - lane_a0 ( PIN a0_s ) ( PIN a0_n ) + USE SIGNAL ;
    - lane_a1 ( PIN a1_s ) ( PIN a1_n ) + USE SIGNAL ;
    - lane_a2 ( PIN a2_s ) ( PIN a2_n ) + USE SIGNAL ;
    - lane_a3 ( PIN a3_s ) ( PIN a3_n ) + USE SIGNAL ;
    - lane_a4 ( PIN a4_s ) ( PIN a4_n ) + USE SIGNAL ;
    - lane_a5 ( PIN a5_s ) ( PIN a5_n ) + USE SIGNAL ;
    - spine_0 ( PIN s0_w ) ( PIN s0_e ) + USE SIGNAL ;
    - spine_1 ( PIN s1_w ) ( PIN s1_e ) + USE SIGNAL ;
    - arm_0 ( PIN t0_s ) ( PIN t0_n ) + USE SIGNAL ;
END NETS
END DESIGN
