library (test_ram) {
  capacitive_load_unit (1,pf);
  cell (ram_1) {
    memory () {
      type : ram;
      address_width : 4;
      word_width : 1;
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (DIN) {
      direction : input;
    }
    pin (DOUT) {
      direction : output;
    }
  }
}
