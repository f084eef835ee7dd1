// Stripe ring node address check
module ring_address (
  input  wire        clk,
  input  wire        ring_clk,
  input  wire        ring_reset,
  input  wire        core_reset_ring,
  input  wire        core_reset,
  input  wire        ring_reset_core,
  input  wire        in_valid,
  input  wire [7:0]  in_data,
  input  wire [31:0] access_read_data
);

  wire        out_valid;
  wire [7:0]  out_data;
  wire        access;
  wire        access_write;
  wire [7:0]  access_address;
  wire [31:0] access_write_data;

  wire        mutant_out_valid;
  wire [7:0]  mutant_out_data;
  wire        mutant_access;
  wire        mutant_access_write;
  wire [7:0]  mutant_access_address;
  wire [31:0] mutant_access_write_data;

  // The registers read the access address only in an access cycle, and both copies then hold
  // the same registers, so one free input stands for the read data of both
  ring_node u_node (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .core_reset_ring   (core_reset_ring),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .clk               (clk),
    .core_reset        (core_reset),
    .ring_reset_core   (ring_reset_core),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  // The same with the address register loaded in every cycle but the start
  ring_node_mutant u_mutant (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .core_reset_ring   (core_reset_ring),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .out_valid         (mutant_out_valid),
    .out_data          (mutant_out_data),
    .clk               (clk),
    .core_reset        (core_reset),
    .ring_reset_core   (ring_reset_core),
    .access            (mutant_access),
    .access_write      (mutant_access_write),
    .access_address    (mutant_access_address),
    .access_write_data (mutant_access_write_data),
    .access_read_data  (access_read_data)
  );

  // Clocks: at least three core edges between two ring edges, where func has 10.6. A packet
  // that follows a ring reset at once can otherwise meet a request still in the core's
  // synchroniser, which needs a ring clock nearly as fast as the core clock.
  reg [1:0] core_edges = 2'd3;
  reg       started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if ($rose(ring_clk))
      core_edges <= {1'b0, $rose(clk)};
    else if ($rose(clk) && core_edges != 2'd3)
      core_edges <= core_edges + 2'd1;
    if ($rose(ring_clk))
      assume (core_edges == 2'd3 || (core_edges == 2'd2 && $rose(clk)));
  end

  // Start from both resets, with every register at zero in both copies
  always @(*) begin
    if (!started)
      assume (ring_reset && core_reset && core_reset_ring && ring_reset_core);
  end

  // The ring output and the access never differ, nor the address in an access cycle
  always @(*) begin
    if (started) begin
      assert (out_valid == mutant_out_valid);
      assert (out_data == mutant_out_data);
      assert (access == mutant_access);
      assert (access_write == mutant_access_write);
      assert (access_write_data == mutant_access_write_data);
      if (access)
        assert (access_address == mutant_access_address);
    end
  end

endmodule
