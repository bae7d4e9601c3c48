library (case_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  lu_table_template (one) {
    variable_1 : input_net_transition;
    index_1 ("10, 100");
  }
  cell (case) {
    pin (clk) {
      direction : input;
      clock : true;
    }
    pin (d) {
      direction : input;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (one) { values ("30, 35"); }
        fall_constraint (one) { values ("30, 35"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (one) { values ("12, 14"); }
        fall_constraint (one) { values ("12, 14"); }
      }
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (one) { values ("80, 100"); }
        cell_fall (one) { values ("80, 100"); }
      }
    }
  }
}
