VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hmg_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 12 ;
    - FILLER_0_0 fill_1 + PLACED ( 0 0 ) N ;
    - _101_ nand2_1 + PLACED ( 1000 0 ) N ;
    - _102_ nand2_1 + PLACED ( 2000 0 ) N ;
    - _103_ nand2_1 + PLACED ( 3000 0 ) N ;
    - clkbuf_1_0 buf_1 + PLACED ( 4500 0 ) N ;
    - clkbuf_0_clk buf_1 + PLACED ( 4000 0 ) N ;
    - spare_g000_dff_1_0 dff_1 + PLACED ( 5000 0 ) N ;
    - u_debug.flag$_DFF_P_ dff_1 + PLACED ( 6000 0 ) N ;
    - u_hist0.count$_DFF_P_ dff_1 + PLACED ( 7000 0 ) N ;
    - u_hist0.u_ram.u_macro ram_1 + FIXED ( 20000 20000 ) N ;
    - u_ingress.gate icg_1 + PLACED ( 8000 0 ) N ;
    - u_ingress.lane$_DFF_P_ dff_1 + PLACED ( 9000 0 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 0 50000 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED Metal2 ( 0 50000 ) ( 4000 * ) ;
    - clknet_0 ( clkbuf_0_clk X ) ( u_ingress.gate CLK ) ( u_hist0.count$_DFF_P_ CLK )
      ( u_hist0.u_ram.u_macro CLK ) ( u_debug.flag$_DFF_P_ CLK ) ( clkbuf_1_0 A ) + USE CLOCK ;
    - clknet_1 ( clkbuf_1_0 X ) ( spare_g000_dff_1_0 CLK ) + USE CLOCK ;
    - gclk0 ( u_ingress.gate GCLK ) ( u_ingress.lane$_DFF_P_ CLK ) + USE CLOCK ;
    - q0 ( u_ingress.lane$_DFF_P_ Q ) ( _101_ A ) ( _102_ B ) ( _103_ B ) + USE SIGNAL ;
    - q1 ( u_hist0.count$_DFF_P_ Q ) ( _101_ B ) ( _102_ A ) ( _103_ A ) + USE SIGNAL ;
    - q2 ( u_hist0.u_ram.u_macro DOUT ) ( u_hist0.count$_DFF_P_ D ) + USE SIGNAL ;
    - _n1_ ( _102_ Y ) ( u_ingress.gate GATE ) + USE SIGNAL ;
    - _n2_ ( _101_ Y ) ( u_ingress.lane$_DFF_P_ D ) + USE SIGNAL ;
    - _n3_ ( _103_ Y ) ( u_hist0.u_ram.u_macro DIN ) ( u_debug.flag$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 3000 0 ) ( * 20000 )
      NEW Metal3 ( 3000 20000 ) ( 6000 * ) ;
    - spare_low ( spare_g000_dff_1_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
