// Top scan shift testbench
`timescale 1ns/1ps

module bridge_scan_tb;

  parameter CHAINS = 57;

  reg clk = 1'b0;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Run both clocks at the 10 ns shift period, in phase
  always #5 clk = ~clk;

  bridge dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .link_valid    (1'b0),
    .link_start    (1'b0),
    .link_data     (64'd0),
    .pix_valid     (),
    .pix_line      (),
    .pix_col       (),
    .pix_data      (),
    .panel_te      (1'b0),
    .ring_clk      (clk),
    .ring_rst_n    (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift #(.CHAINS(CHAINS)) shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
