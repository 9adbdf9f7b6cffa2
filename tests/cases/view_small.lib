/* ============================================================================
 * view_small.lib : two-pin partition model for the read-back cases
 * ========================================================================== */
library (view_small) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,fF);
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;
  cell (cube_link) {
    area : 400;
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (rx_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
  }
}
