/* Bond pad view for timing, no arcs */
library (bondpad_70x70_slow_1p08V_125C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  cell (bondpad_70x70) {
    area : 4900;
    dont_touch : true;
    dont_use : true;
    pin (pad) {
      direction : input;
      capacitance : 0;
    }
  }
}
