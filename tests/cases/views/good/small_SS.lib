library (akure_mce_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1.0;
  nom_voltage : 0.63;
  nom_temperature : 100;
  cell (akure_mce) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (d[0]) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("30.0"); }
        fall_constraint (scalar) { values ("30.0"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("5.0"); }
        fall_constraint (scalar) { values ("5.0"); }
      }
    }
    pin (q[0]) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("120.0"); }
        cell_fall (scalar) { values ("110.0"); }
        rise_transition (scalar) { values ("20.0"); }
        fall_transition (scalar) { values ("20.0"); }
      }
    }
  }
}
