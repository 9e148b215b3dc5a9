library (lpe_case) {
  time_unit : "1ns";
  cell (lpe_top) {
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.0464;
      timing() {
        related_pin : "clk_core";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("12.52320");
        }
      }
    }
    pin("col_valid") {
      direction : input;
      capacitance : 0.0028;
    }
  }
}
