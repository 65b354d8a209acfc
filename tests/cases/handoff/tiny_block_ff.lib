library (tiny_block_ff) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,fF);
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_voltage : 0.7;
  nom_temperature : 25;
  cell (tiny_block) {
    area : 2.3328;
    pin (a) {
      direction : input;
      capacitance : 0.5;
    }
    pin (y) {
      direction : output;
      function : "a";
      timing () {
        related_pin : "a";
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("15"); }
        cell_fall (scalar) { values ("15"); }
        rise_transition (scalar) { values ("10"); }
        fall_transition (scalar) { values ("10"); }
      }
    }
  }
}
