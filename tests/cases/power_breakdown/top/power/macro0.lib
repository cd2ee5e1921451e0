library (test_block) {
  capacitive_load_unit (1,pf);
  cell ("blk") {
    is_macro_cell : true;
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (IN) {
      direction : input;
    }
    pin (TS) {
      direction : input;
    }
  }
}
