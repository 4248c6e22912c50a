library (tiny) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("tiny") {
    pin("clk") {
      direction : input;
      capacitance : 1.0;
    }
    pin("long_out") {
      direction : output;
      capacitance : 6.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("4.00000,  12.00000,  20.00000");
          values("100.00000,110.00000,120.00000");
        }
        rise_transition(template_1) {
          index_1("4.00000,  12.00000,  20.00000");
          values("10.00000,20.00000,30.00000");
        }
        cell_fall(template_1) {
          index_1("4.00000,  12.00000,  20.00000");
          values("90.00000,100.00000,110.00000");
        }
        fall_transition(template_1) {
          index_1("4.00000,  12.00000,  20.00000");
          values("10.00000,20.00000,30.00000");
        }
      }
    }
    pin("clock_out") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("4.00000,  12.00000");
          values("50.00000,55.00000");
        }
        rise_transition(template_1) {
          index_1("4.00000,  12.00000");
          values("10.00000,20.00000");
        }
        cell_fall(template_1) {
          index_1("4.00000,  12.00000");
          values("550.00000,555.00000");
        }
        fall_transition(template_1) {
          index_1("4.00000,  12.00000");
          values("10.00000,20.00000");
        }
      }
    }
  }
}
