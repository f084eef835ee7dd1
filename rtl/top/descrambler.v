// Self-synchronous descrambler, x^58 + x^39 + 1
module descrambler (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        advance,
  input  wire        in_valid,
  input  wire        in_first,
  input  wire        in_bad,
  input  wire [63:0] in_data,
  output reg         out_valid,
  output reg         out_first,
  output reg         out_bad,
  output reg  [63:0] out_data
);

  // Scrambled bits 63:6 of the last good word
  reg  [57:0] history;
  wire [63:0] delay39 = {in_data[24:0], history[57:19]};
  wire [63:0] delay58 = {in_data[5:0], history};
  wire        good = in_valid && !in_bad;

  // Recover the data and keep the history across bad blocks
  always @(posedge clk) begin
    if (advance && good)
      history <= in_data[63:6];
  end

  always @(posedge clk) begin
    if (core_reset)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= in_valid;
  end

  always @(posedge clk) begin
    if (advance && in_valid) begin
      out_first <= in_first;
      out_bad <= in_bad;
      out_data <= in_data ^ delay39 ^ delay58;
    end
  end

endmodule
