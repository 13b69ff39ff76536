library (mlsd_tile_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell ("mlsd_tile") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.6;
    }
    pin("win_samples[71]") {
      direction : input;
      capacitance : 0.6;
    }
    pin("scan_out") {
      direction : output;
    }
  }
}
