library (bad_macro) {
  cell (bad_macro) {
    pin (clk) {
      direction : input;
      internal_power () {
        rise_power (scalar) {
          values ("1.0");
        }
        cell_rise (scalar) {
          values ("0.2");
        }
      }
    }
  }
}
