/* Hand-off check case: a timing model whose clock pin is not marked */
library (bragg_slow_1p08V_125C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  cell ("bragg") {
    pin("clk") {
      direction : input;
      capacitance : 0.004;
    }
    pin("rst_n") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : recovery_rising;
        rise_constraint(scalar) { values("0.2"); }
      }
    }
    bus("data_in") {
      direction : input;
      pin("data_in[1]") {
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) { values("0.1"); }
        }
      }
      pin("data_in[0]") {
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) { values("0.2"); }
        }
      }
    }
    bus("data_out") {
      direction : output;
      pin("data_out[1]") {
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) { values("0.9"); }
        }
      }
      pin("data_out[0]") {
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) { values("0.9"); }
        }
      }
    }
  }
}
