library (case_TT) {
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
        rise_constraint (one) { values ("22, 27"); }
        fall_constraint (one) { values ("22, 27"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (one) { values ("9, 11"); }
        fall_constraint (one) { values ("9, 11"); }
      }
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (one) { values ("55, 75"); }
        cell_fall (one) { values ("55, 75"); }
      }
    }
  }
}
