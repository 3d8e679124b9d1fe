/* --------------------------------------------------------------- */
/* scan_flop_bad.lib  Scan flop that loads D with SE high        */
/* --------------------------------------------------------------- */

library (scan_flop_bad) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);

  cell (SDFHx1_BAD) {
    area : 0.3645;
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
      }
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }

    /* With SE high the state is SI + D, so D still reaches the flop. */
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!((SE * SI) + (D * !SI))";
    }
  }
}
