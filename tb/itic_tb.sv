module itic_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 3;
  localparam string CASES = "tests/cases/lanes3";

  `include "tb/itic_bench.svh"

  nilgiri_itic dut (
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
