library (test_cells) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  capacitive_load_unit (1,pf);
  leakage_power_unit : "1pW";

  cell (buf_1) {
    pin (A) {
      direction : input;
    }
    pin (X) {
      direction : output;
      function : "A";
    }
  }

  cell (nand2_1) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!(A&B)";
    }
  }

  cell (tielo) {
    pin (L_LO) {
      direction : output;
      function : "0";
    }
  }

  cell (fill_1) {
    is_filler_cell : true;
  }

  cell (diode_1) {
    pin (A) {
      direction : input;
    }
  }

  cell (icg_1) {
    clock_gating_integrated_cell : "latch_posedge";
    statetable ("CLK GATE", "int_GATE") {
      table : "L L : - : L, L H : - : H, H - : - : N";
    }
    pin (CLK) {
      clock : true;
      clock_gate_clock_pin : true;
      direction : input;
    }
    pin (GATE) {
      clock_gate_enable_pin : true;
      direction : input;
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      state_function : "CLK&int_GATE";
    }
  }

  cell (dff_1) {
    ff (IQ,IQN) {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin (CLK) {
      clock : true;
      direction : input;
      internal_power () {
        when : "!Q";
        rise_power (scalar) {
          values ("0.01");
        }
        fall_power (scalar) {
          values ("0.03");
        }
      }
      internal_power () {
        when : "Q";
        rise_power (passive_2) {
          index_1 ("0.01, 0.09");
          values ("0.01, 0.03");
        }
        fall_power (passive_2) {
          index_1 ("0.01, 0.09");
          values ("0.02, 0.04");
        }
      }
    }
    pin (D) {
      direction : input;
    }
    pin (Q) {
      direction : output;
      function : "IQ";
    }
  }
}
