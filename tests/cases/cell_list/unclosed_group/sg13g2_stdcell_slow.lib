/* Cell list test library, bad input: unclosed_group */
library (cell_list_good_slow) {
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  cell (sg13g2_buf_1) {
    area : 7.2576;
    pin (X) {
      direction : "output";
      function : "A";
      timing () {
        related_pin : "A";
        cell_rise (delay_2x2) {
          index_1 ("0.0186, 2.5074");
          index_2 ("0.001, 0.3");
          values ("0.0744, 1.37", \
                  "0.2100, 1.60");
        }
        cell_fall (delay_2x2) {
          index_1 ("0.0186, 2.5074");
          index_2 ("0.001, 0.3");
          values ("0.0781, 1.20", "0.2300, 1.50");
        }
      }
    }
    pin (A) {
      direction : "input";
      capacitance : 0.0021;
    }
  }
  cell (sg13g2_dlygate4sd1_1) {
    area : 14.5152;
    pin (X) {
      direction : "output";
      function : "A";
      timing () {
        related_pin : "A";
        cell_rise (delay_2x2) {
          index_1 ("0.0186, 2.5074");
          index_2 ("0.001, 0.3");
          values ("0.1804, 1.48", "0.3000, 1.70");
        }
      }
    }
    pin (A) {
      direction : "input";
    }
  }
  cell (sg13g2_nand2_1) {
    pin (Y) {
      direction : "output";
      function : "!(A*B)";
    }
    pin (A) {
      direction : "input";
    }
    pin (B) {
      direction : "input";
    }
  }
  cell (sg13g2_nand3_1) {
    pin (Y) {
      direction : "output";
      function : "!(A*B*C)";
    }
    pin (A) {
      direction : "input";
    }
    pin (B) {
      direction : "input";
    }
    pin (C) {
      direction : "input";
    }
  }
  cell (sg13g2_nor3_2) {
    pin (Y) {
      direction : "output";
      function : "!(A+B+C)";
    }
    pin (A) {
      direction : "input";
    }
    pin (B) {
      direction : "input";
    }
    pin (C) {
      direction : "input";
    }
  }
  cell (sg13g2_a21o_1) {
    pin (X) {
      direction : "output";
      function : "((A1*A2)+B1)";
    }
    pin (A1) {
      direction : "input";
    }
    pin (A2) {
      direction : "input";
    }
    pin (B1) {
      direction : "input";
    }
  }
  cell (sg13g2_a21oi_1) {
    pin (Y) {
      direction : "output";
      function : "!((A1*A2)+B1)";
    }
    pin (A1) {
      direction : "input";
    }
    pin (A2) {
      direction : "input";
    }
    pin (B1) {
      direction : "input";
    }
  }
  cell (sg13g2_mux2_1) {
    pin (X) {
      direction : "output";
      function : "(!S*A0)+(S*A1)";
    }
    pin (A0) {
      direction : "input";
    }
    pin (A1) {
      direction : "input";
    }
    pin (S) {
      direction : "input";
    }
  }
  cell (sg13g2_mux4_1) {
    pin (X) {
      direction : "output";
      function : "(A0*(!S0*!S1))+(A1*(S0*!S1))+(A2*(!S0*S1))+(A3*(S0*S1))";
    }
    pin (A0) {
      direction : "input";
    }
    pin (A1) {
      direction : "input";
    }
    pin (A2) {
      direction : "input";
    }
    pin (A3) {
      direction : "input";
    }
    pin (S0) {
      direction : "input";
    }
    pin (S1) {
      direction : "input";
    }
  }
  cell (sg13g2_lgcp_1) {
    clock_gating_integrated_cell : "latch_posedge";
    statetable ("CLK GATE", "int_GATE") {
      table : "L L : - : L ,\
               L H : - : H ,\
               H - : - : N ";
    }
    pin (int_GATE) {
      direction : "internal";
      internal_node : "int_GATE";
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : "output";
      state_function : "CLK * int_GATE";
    }
    pin (CLK) {
      clock : true;
      clock_gate_clock_pin : true;
      direction : "input";
    }
    pin (GATE) {
      clock_gate_enable_pin : true;
      direction : "input";
    }
  }
  cell (sg13g2_dlhq_1) {
    pin (Q) {
      direction : "output";
      function : "IQ";
    }
    pin (D) {
      direction : "input";
    }
    pin (GATE) {
      clock : true;
      direction : "input";
    }
    latch (IQ,IQN) {
      data_in : "D";
      enable : "GATE";
    }
  }
  cell (sg13g2_dfrbpq_1) {
    pin (Q) {
      direction : "output";
      function : "IQ";
    }
    pin (CLK) {
      clock : true;
      direction : "input";
    }
    pin (D) {
      direction : "input";
    }
    pin (RESET_B) {
      direction : "input";
    }
    ff (IQ,IQN) {
      clear : "!RESET_B";
      clocked_on : "CLK";
      next_state : "D";
    }
  }
  cell (sg13g2_sdfbbp_1) {
    pin (Q) {
      direction : output;
      function : "IQ";
    }
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (RESET_B) {
      direction : input;
    }
    pin (SET_B) {
      direction : input;
    }
    ff (IQ,IQN) {
      clear : "!RESET_B";
      clear_preset_var1 : "H";
      clear_preset_var2 : "L";
      clocked_on : "CLK";
      next_state : "D";
      preset : "!SET_B";
    }
  }
  cell (sg13g2_tiehi) {
    pin (L_HI) {
      direction : "output";
      function : "1";
    }
  }
  cell (sg13g2_fill_1) {
    is_filler_cell : true;
  }
  cell (sg13g2_antennanp) {
    pin (A) {
      direction : "input";
    }
  }
