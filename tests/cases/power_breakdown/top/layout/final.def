VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hmg_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
COMPONENTS 9 ;
    - input1 buf_1 + PLACED ( 5000 0 ) N ;
    - rebuffer1 buf_1 + PLACED ( 6000 0 ) N ;
    - tile_antenna_1 diode_1 + PLACED ( 7000 0 ) N ;
    - u_clk/u_buf buf_1 + PLACED ( 1000 0 ) N ;
    - u_fifo0/store\[0\]$_DFFE_PP_ dff_1 + PLACED ( 2000 0 ) N ;
    - u_rd/valid$_DFF_P_ dff_1 + PLACED ( 3000 0 ) N ;
    - u_tile0 blk + FIXED ( 10000 10000 ) N ;
    - u_tile0_12 tielo + PLACED ( 4000 0 ) N ;
    - u_tile1 blk + FIXED ( 210000 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - ts_in + NET ts_in + DIRECTION INPUT + USE SIGNAL ;
    - hclk_a + NET hclk_a + DIRECTION INPUT + USE SIGNAL ;
    - rd_clk + NET rd_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - hclk_a ( PIN hclk_a ) ( u_clk/u_buf A ) + USE CLOCK ;
    - clk_core ( u_clk/u_buf X ) ( u_fifo0/store\[0\]$_DFFE_PP_ CLK ) ( u_tile0 CLK ) ( u_tile1 CLK ) + USE CLOCK ;
    - rd_clk ( PIN rd_clk ) ( u_rd/valid$_DFF_P_ CLK ) + USE CLOCK ;
    - tile_low ( u_tile0_12 L_LO ) ( u_tile0 IN ) ( u_tile1 IN ) + USE SIGNAL ;
    - q0 ( u_fifo0/store\[0\]$_DFFE_PP_ Q ) ( rebuffer1 A ) + USE SIGNAL ;
    - q0_buf ( rebuffer1 X ) ( u_rd/valid$_DFF_P_ D ) + USE SIGNAL ;
    - ts_in ( PIN ts_in ) ( input1 A ) + USE SIGNAL ;
    - ts_buf ( input1 X ) ( u_tile0 TS ) ( tile_antenna_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
