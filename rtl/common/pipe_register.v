// Wire stage register
module pipe_register #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output reg  [WIDTH-1:0] q
);

  // Load every cycle; the source is held at its reset value while in reset
  always @(posedge clk) begin
    q <= d;
  end

endmodule
