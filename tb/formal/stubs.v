// Stand-ins for the proofs
// The banks, the ring node and the status registers hold no state that the
// pick or the sequencer read, so the proofs replace them by free outputs.
module sram_256x64 (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);
  (* anyseq *) reg [63:0] free_data;
  assign read_data = free_data;
endmodule

module ring_node (
  input  wire        ring_clk,
  input  wire        ring_reset,
  input  wire        core_reset_ring,
  input  wire        in_valid,
  input  wire [7:0]  in_data,
  output reg         out_valid,
  output reg  [7:0]  out_data,
  input  wire        clk,
  input  wire        core_reset,
  input  wire        ring_reset_core,
  output reg         access,
  output reg         access_write,
  output reg  [7:0]  access_address,
  output reg  [31:0] access_write_data,
  input  wire [31:0] access_read_data
);
  always @(*) begin
    out_valid = 1'b0;
    out_data = 8'd0;
    access = 1'b0;
    access_write = 1'b0;
    access_address = 8'd0;
    access_write_data = 32'd0;
  end
endmodule

module stripe_registers #(
  parameter OUT_FIFO_DEPTH = 16
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        access,
  input  wire        access_write,
  input  wire [7:0]  access_address,
  input  wire [31:0] access_write_data,
  output reg  [31:0] access_read_data,
  input  wire        refused,
  input  wire        band_hold
);
  always @(*) access_read_data = 32'd0;
endmodule
