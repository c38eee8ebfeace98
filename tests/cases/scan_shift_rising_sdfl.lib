/* Falling-edge scan flop on the wrong edge */
library (scan_shift_rising_sdfl) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;

  /* The kit clocks this cell on "!CLK". Clocked on "CLK", its model must fail the cell check. */
  cell (SDFLx1_ASAP7_75t_L) {
    area : 0.3645;
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin (D) {
      direction : input;
      capacitance : 0.5;
    }
    pin (SE) {
      direction : input;
      capacitance : 0.5;
    }
    pin (SI) {
      direction : input;
      capacitance : 0.5;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
  }
}
