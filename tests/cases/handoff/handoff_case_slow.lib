library (handoff_case_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1nW;
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 1.6;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;

  type (bus2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell (handoff_case) {
    area : 220.2112;
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.0020;
    }
    bus (d) {
      bus_type : bus2;
      direction : input;
      capacitance : 0.0018;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.15"); }
        fall_constraint (scalar) { values ("0.20"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("-0.05"); }
        fall_constraint (scalar) { values ("-0.06"); }
      }
    }
    bus (q) {
      bus_type : bus2;
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) { values ("0.45"); }
        cell_fall (scalar) { values ("0.50"); }
        rise_transition (scalar) { values ("0.08"); }
        fall_transition (scalar) { values ("0.07"); }
      }
    }
  }
}
