module itic_tb_lanes2;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 2;
  localparam string CASES = "tests/cases/lanes2";

  `include "tb/itic_bench.svh"

  nilgiri_itic #(.LANES(LANES)) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .rb_valid (rb_valid),
    .rb_ready (rb_ready),
    .rb_data  (rb_data),
    .sd_valid (sd_valid),
    .sd_ready (sd_ready),
    .sd_data  (sd_data),
    .sd_abort (sd_abort),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
endmodule
