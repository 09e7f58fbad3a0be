/* Shift view of a block written under a case analysis that holds its scan
   inputs: scan_in[0] keeps its setup check alone, and scan_in[1] has a
   hold group without a constraint table, so neither counts as checked */
library (scan_view_case) {
  cell (scan_block) {
    pin (clk_a) {
      direction : input;
      clock : true;
    }
    bus (scan_in) {
      bus_type : scan_in;
      direction : input;
      pin (scan_in[1]) {
        direction : input;
        timing () {
          related_pin : "clk_a";
          timing_type : hold_rising;
        }
        timing () {
          related_pin : "clk_a";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("2.0"); }
        }
      }
      pin (scan_in[0]) {
        direction : input;
        timing () {
          related_pin : "clk_a";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("2.0"); }
        }
      }
    }
  }
}
