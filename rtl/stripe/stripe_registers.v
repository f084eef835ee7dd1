// Stripe status registers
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

  localparam [7:0] ADDRESS_ID            = 8'h00;
  localparam [7:0] ADDRESS_WRITE_REFUSED = 8'h01;
  localparam [7:0] ADDRESS_BAND_HOLD     = 8'h02;
  localparam [7:0] ADDRESS_FIFO_DEPTH    = 8'h03;

  reg  [31:0] write_refused;
  reg  [31:0] band_hold_count;

  wire        set_write_refused;
  wire        set_band_hold;

  assign set_write_refused = access && access_write && access_address == ADDRESS_WRITE_REFUSED;
  assign set_band_hold = access && access_write && access_address == ADDRESS_BAND_HOLD;

  // Count refused writes, saturating. A ring write in the same cycle wins.
  always @(posedge clk) begin
    if (reset)
      write_refused <= 32'd0;
    else if (set_write_refused)
      write_refused <= access_write_data;
    else if (refused && write_refused != 32'hFFFF_FFFF)
      write_refused <= write_refused + 32'd1;
  end

  // Count band holds likewise
  always @(posedge clk) begin
    if (reset)
      band_hold_count <= 32'd0;
    else if (set_band_hold)
      band_hold_count <= access_write_data;
    else if (band_hold && band_hold_count != 32'hFFFF_FFFF)
      band_hold_count <= band_hold_count + 32'd1;
  end

  // Read the addressed register
  always @(*) begin
    case (access_address)
      ADDRESS_ID:            access_read_data = 32'h5354_5250;
      ADDRESS_WRITE_REFUSED: access_read_data = write_refused;
      ADDRESS_BAND_HOLD:     access_read_data = band_hold_count;
      ADDRESS_FIFO_DEPTH:    access_read_data = OUT_FIFO_DEPTH;
      default:               access_read_data = 32'd0;
    endcase
  end

endmodule
