/* Pin directions of the planted top's macros */
library(planted) {
  cell(fakeregfile_128x64) {
    pin(rclk) { direction : input; }
    pin(wclk) { direction : input; }
    pin(wen_in) { direction : input; }
    bus(rdata_out) { bus_type : rdata; direction : output; }
  }
  cell("sdd_lane") {
    pin("lane_clk") { direction : input; }
    pin("sym_valid") { direction : input; }
    pin("llr_valid") { direction : output; }
  }
}
