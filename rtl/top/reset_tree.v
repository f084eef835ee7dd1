// Reset synchronisers and tree
module reset_tree (
  input  wire clk,
  input  wire ring_clk,
  input  wire rst_n,
  input  wire ring_rst_n,

  output reg  stripe_rst_n,
  output reg  stripe_ring_rst_n,
  output reg  stripe_core_rst_ring,
  output reg  stripe_ring_rst_core,

  output reg  core_reset,
  output reg  ring_reset,
  output reg  core_reset_ring,
  output reg  ring_reset_core
);

  wire core_pin_clk;
  wire core_pin_ring;
  wire ring_pin_ring;
  wire ring_pin_clk;

  // Synchronise each pin into both clocks
  sync_2ff u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_pin_clk)
  );

  sync_2ff u_core_ring_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_pin_ring)
  );

  sync_2ff u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_pin_ring)
  );

  sync_2ff u_ring_core_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_pin_clk)
  );

  // Stage 1 feeds the stripes, which add their own stage 2
  always @(posedge clk) begin
    stripe_rst_n <= core_pin_clk;
    stripe_ring_rst_core <= !ring_pin_clk;
  end

  always @(posedge ring_clk) begin
    stripe_ring_rst_n <= ring_pin_ring;
    stripe_core_rst_ring <= !core_pin_ring;
  end

  // Stage 2 for the top
  always @(posedge clk) begin
    core_reset <= !stripe_rst_n;
    ring_reset_core <= stripe_ring_rst_core;
  end

  always @(posedge ring_clk) begin
    ring_reset <= !stripe_ring_rst_n;
    core_reset_ring <= stripe_core_rst_ring;
  end

endmodule
