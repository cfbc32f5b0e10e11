/* Written by tests/cases/views/make_cases.py */
library (views_case) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("0.1,2.88,11.52");
  }
  cell (views_case) {
    pin(clk) {
      direction : input;
      clock : true;
    }
    pin(data_in) {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
 values("-123.00,-118", "-110,-108");
        }
        fall_constraint(constraint) {
 values("-130,-128", "-120,-118");
        }
      }
    }
    pin(data_out) {
      direction : output;
      capacitance : 2.12;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
 values("440,450,470", "450,460,480");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
 values("464.00,474.00,494.00", "470,480,500");
        }
      }
    }
  }
}
