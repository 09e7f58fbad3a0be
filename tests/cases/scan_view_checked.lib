/* Shift view of a block whose two scan inputs keep their setup and hold
   checks, one against each clock pin */
library (scan_view_case) {
  cell (scan_block) {
    pin (clk_a) {
      direction : input;
      clock : true;
    }
    pin (clk_b) {
      direction : input;
      clock : true;
    }
    bus (scan_in) {
      bus_type : scan_in;
      direction : input;
      pin (scan_in[1]) {
        direction : input;
        timing () {
          related_pin : "clk_b";
          timing_type : hold_rising;
          rise_constraint (scalar) { values ("28.1"); }
          fall_constraint (scalar) { values ("37.5"); }
        }
        timing () {
          related_pin : "clk_b";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("2.0"); }
          fall_constraint (scalar) { values ("3.0"); }
        }
      }
      pin (scan_in[0]) {
        direction : input;
        timing () {
          related_pin : "clk_a";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("2.0"); }
        }
        timing () {
          related_pin : "clk_a";
          timing_type : hold_rising;
          fall_constraint (scalar) { values ("30.0"); }
        }
      }
    }
    pin (scan_en) {
      direction : input;
    }
  }
}
