/* Fast timing view of dmc whose clock-to-output is above the slow corner's */
library (dmc_ff_n40C_1v95) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1nW;
  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.95;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;

  cell ("dmc") {
    area : 3390000;
    is_macro_cell : true;
    pin ("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.006;
    }
    pin ("host_rd_valid") {
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("9.0");
        }
        rise_transition (scalar) {
          values ("0.1");
        }
        cell_fall (scalar) {
          values ("9.0");
        }
        fall_transition (scalar) {
          values ("0.1");
        }
      }
    }
  }
}
