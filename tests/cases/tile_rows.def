VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hmg_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 96000 37800 ) ;
ROW ROW_0 CoreSite 0 0 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 200 BY 1 STEP 480 0 ;
COMPONENTS 20 ;
    - u_hist0 test_sram + FIXED ( 0 0 ) N ;
    - cell_0 test_cell + PLACED ( 48000 0 ) N ;
    - cell_1 test_cell + PLACED ( 53760 0 ) N ;
    - cell_2 test_cell + PLACED ( 59520 0 ) N ;
    - cell_3 test_cell + PLACED ( 65280 0 ) N ;
    - cell_4 test_cell + PLACED ( 71040 0 ) N ;
    - decap_0 sg13g2_decap_8 + PLACED ( 48000 3780 ) FS ;
    - decap_1 sg13g2_decap_8 + PLACED ( 51840 3780 ) FS ;
    - decap_2 sg13g2_decap_8 + PLACED ( 55680 3780 ) FS ;
    - decap_3 sg13g2_decap_8 + PLACED ( 59520 3780 ) FS ;
    - decap_4 sg13g2_decap_8 + PLACED ( 63360 3780 ) FS ;
    - decap_5 sg13g2_decap_8 + PLACED ( 67200 3780 ) FS ;
    - decap_6 sg13g2_decap_8 + PLACED ( 71040 3780 ) FS ;
    - decap_7 sg13g2_decap_8 + PLACED ( 74880 3780 ) FS ;
    - decap_8 sg13g2_decap_8 + PLACED ( 78720 3780 ) FS ;
    - decap_9 sg13g2_decap_8 + PLACED ( 82560 3780 ) FS ;
    - fill_0 sg13g2_fill_2 + PLACED ( 48000 7560 ) N ;
    - fill_1 sg13g2_fill_2 + PLACED ( 48960 7560 ) N ;
    - fill_2 sg13g2_fill_2 + PLACED ( 49920 7560 ) N ;
    - fill_3 sg13g2_fill_2 + PLACED ( 50880 7560 ) N ;
END COMPONENTS
END DESIGN
