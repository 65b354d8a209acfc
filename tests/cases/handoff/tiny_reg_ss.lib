library (tiny_reg_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,fF);
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_voltage : 0.7;
  nom_temperature : 25;
  cell (tiny_reg) {
    area : 2.3328;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin (d) {
      direction : input;
      capacitance : 0.5;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("40"); }
        fall_constraint (scalar) { values ("40"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("10"); }
        fall_constraint (scalar) { values ("10"); }
      }
    }
    pin (rst_n) {
      direction : input;
      capacitance : 0.5;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("60"); }
      }
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("300"); }
        cell_fall (scalar) { values ("300"); }
        rise_transition (scalar) { values ("10"); }
        fall_transition (scalar) { values ("10"); }
      }
    }
  }
}
