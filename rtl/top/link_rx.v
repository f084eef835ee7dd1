// Link input registers
module link_rx (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        link_valid,
  input  wire        link_start,
  input  wire [63:0] link_data,
  output reg         rx_valid,
  output reg         rx_start,
  output reg  [63:0] rx_data
);

  reg open;

  // Hold the port shut for one cycle after the reset ends, so that the first
  // word taken is the one in the fifth cycle after rst_n is sampled high.
  always @(posedge clk) begin
    if (core_reset) begin
      open <= 1'b0;
      rx_valid <= 1'b0;
    end else begin
      open <= 1'b1;
      rx_valid <= link_valid && open;
    end
  end

  // Capture the word
  always @(posedge clk) begin
    if (link_valid) begin
      rx_start <= link_start;
      rx_data <= link_data;
    end
  end

endmodule
