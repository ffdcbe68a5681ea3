/* An engine model cut off inside its first cell, as a run that stopped while writing would leave it */
library (engine_cut) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,fF);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell (dpi_engine) {
    area : 116.64;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (dl_valid) {
