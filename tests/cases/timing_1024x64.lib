library (RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C) {
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  cell (RM_IHPSG13_1P_1024x64_c2_bm_bist) {
    area : 263948.0;
    pin (A_CLK) {
      direction : input;
      clock : true;
      capacitance : 0.02;
    }
  }
}
