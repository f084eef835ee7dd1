// Stripe scan shift testbench
`timescale 1ns/1ps

module stripe_scan_tb;

  parameter CHAINS = 9;

  reg clk = 1'b0;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Run both clocks at the 10 ns shift period, in phase
  always #5 clk = ~clk;

  stripe dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .ring_clk      (clk),
    .ring_rst_n    (1'b0),
    .core_rst_ring (1'b1),
    .ring_rst_core (1'b1),
    .wr_valid      (1'b0),
    .wr_last       (1'b0),
    .wr_skip       (1'b0),
    .wr_band       (2'd0),
    .wr_addr       (11'd0),
    .wr_data       (64'd0),
    .wr_credit     (),
    .part_done     (),
    .rq_valid      (1'b0),
    .rq_seam       (1'b0),
    .rq_addr       (11'd0),
    .rq_words      (10'd0),
    .rq_credit     (),
    .grant_valid   (1'b0),
    .grant_words   (10'd0),
    .out_valid     (),
    .out_data      (),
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
