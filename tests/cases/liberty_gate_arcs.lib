/* Clock gate with the ENA and SE condition on its GCLK arc and on a CLK check */
library (gate_case) {
  cell (ICGx1_CASE) {
    pin (GCLK) {
      direction : output;
      timing () {
        related_pin : "CLK";
        when : "(ENA) + (!ENA * SE)";
      }
      internal_power () {
        related_pin : "CLK";
        when : "(ENA) + (!ENA * SE)";
      }
    }
    pin (CLK) {
      direction : input;
      timing () {
        related_pin : "CLK";
        when : "(ENA) + (!ENA * SE)";
      }
    }
  }
}
