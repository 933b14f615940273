/* ------------------------------------------------------------------
   toy_func_a_fast.lib  Mode A timing model of a small block at FF
   ------------------------------------------------------------------ */

library (toy_func_a_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("din") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("toy") {
    pin("clk_rf") {
      direction : input;
      clock : true;
      capacitance : 1.2;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) { values("137.5"); }
        cell_fall(scalar) { values("137.5"); }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) { values("159.5"); }
        cell_fall(scalar) { values("159.5"); }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "clk_rf";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("-66.0"); }
        fall_constraint(scalar) { values("-66.0"); }
      }
    }
    pin("test_mode") {
      direction : input;
      capacitance : 0.8;
    }
    bus("din") {
      bus_type : din;
      direction : input;
      pin("din[1]") {
        capacitance : 0.8;
        timing() {
          related_pin : "clk_rf";
          timing_type : setup_rising;
          rise_constraint(scalar) { values("-82.5"); }
          fall_constraint(scalar) { values("-82.5"); }
        }
        timing() {
          related_pin : "clk_rf";
          timing_type : hold_rising;
          rise_constraint(scalar) { values("99.0"); }
          fall_constraint(scalar) { values("99.0"); }
        }
      }
      pin("din[0]") {
        capacitance : 0.8;
        timing() {
          related_pin : "clk_rf";
          timing_type : setup_rising;
          rise_constraint(scalar) { values("-82.5"); }
          fall_constraint(scalar) { values("-82.5"); }
        }
        timing() {
          related_pin : "clk_rf";
          timing_type : hold_rising;
          rise_constraint(scalar) { values("99.0"); }
          fall_constraint(scalar) { values("99.0"); }
        }
      }
    }
    pin("dout") {
      direction : output;
      capacitance : 0.2;
      timing() {
        related_pin : "clk_rf";
        timing_type : rising_edge;
        cell_rise(scalar) { values("209.0"); }
        cell_fall(scalar) { values("209.0"); }
        rise_transition(scalar) { values("12.0"); }
        fall_transition(scalar) { values("12.0"); }
      }
    }
  }
}
