/* Drop-in case: the slow timing model of revision B with the setup of data_in[0] 0.2 ns late */
library (bragg_slow_1p08V_125C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.2");
    index_2("0,0.2");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.2");
    index_2("0.005,0.05");
  }
  lu_table_template(tree) {
    variable_1 : input_net_transition;
    index_1("0,0.2");
  }

  cell ("bragg") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.004;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(tree) { values("0.30,0.34"); }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(tree) { values("0.36,0.40"); }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.004;
      timing() {
        related_pin : "clk";
        timing_type : recovery_rising;
        rise_constraint(constraint_2x2) { values("0.20,0.22", "0.18,0.20"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : removal_rising;
        rise_constraint(constraint_2x2) { values("0.10,0.12", "0.12,0.14"); }
      }
    }
    bus("data_in") {
      direction : input;
      pin("data_in[0]") {
        capacitance : 0.004;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint_2x2) { values("0.45,0.47", "0.43,0.45"); }
          fall_constraint(constraint_2x2) { values("0.27,0.29", "0.25,0.27"); }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(constraint_2x2) { values("0.05,0.07", "0.07,0.09"); }
          fall_constraint(constraint_2x2) { values("0.06,0.08", "0.08,0.10"); }
        }
      }
      pin("data_in[1]") {
        capacitance : 0.004;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint_2x2) { values("0.15,0.17", "0.13,0.15"); }
          fall_constraint(constraint_2x2) { values("0.16,0.18", "0.14,0.16"); }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(constraint_2x2) { values("0.08,0.10", "0.10,0.12"); }
          fall_constraint(constraint_2x2) { values("0.07,0.09", "0.09,0.11"); }
        }
      }
    }
    bus("data_out") {
      direction : output;
      pin("data_out[1]") {
        capacitance : 0.005;
        rise_capacitance : 0.005;
        fall_capacitance : 0.005;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(delay_2x2) { values("0.80,0.89", "0.85,0.94"); }
          cell_fall(delay_2x2) { values("0.76,0.85", "0.81,0.90"); }
        }
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(delay_2x2) { values("0.90,0.99", "0.95,1.04"); }
          cell_fall(delay_2x2) { values("0.86,0.95", "0.91,1.00"); }
        }
      }
      pin("data_out[0]") {
        capacitance : 0.005;
        rise_capacitance : 0.005;
        fall_capacitance : 0.005;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(delay_2x2) { values("0.80,0.89", "0.85,0.94"); }
          cell_fall(delay_2x2) { values("0.76,0.85", "0.81,0.90"); }
        }
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(delay_2x2) { values("0.90,0.99", "0.95,1.04"); }
          cell_fall(delay_2x2) { values("0.86,0.95", "0.91,1.00"); }
        }
      }
    }
  }
}
