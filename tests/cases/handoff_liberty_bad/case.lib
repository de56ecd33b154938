/* Timing view case (ps, fF): input a is 5 ps optimistic on setup, output y
   changes 3 ps early, b has no arc and z no figure on the layout */
library (case_block_SS) {
  delay_model : table_lookup;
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
    index_2("0,20");
  }
  cell ("case_block") {
    area : 200.0;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("a") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
 values("40,44",\
 "38,42");
        }
        fall_constraint(constraint) {
 values("45,49",\
 "43,47");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
 values("12,11",\
 "14,13");
        }
        fall_constraint(constraint) {
 values("10,9",\
 "12,11");
        }
      }
    }
    pin("b") {
      direction : input;
      capacitance : 1.0;
    }
    pin("y") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
 values("100,120",\
 "104,124");
        }
        cell_fall(delay) {
 values("98,118",\
 "102,122");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
 values("110,130",\
 "114,134");
        }
        cell_fall(delay) {
 values("108,128",\
 "112,132");
        }
      }
    }
    pin("z") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
 values("90,110",\
 "94,114");
        }
        cell_fall(delay) {
 values("90,110",\
 "94,114");
        }
      }
    }
  }
}
