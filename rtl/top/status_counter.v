// Saturating status counter
module status_counter (
  input  wire        clk,
  input  wire        reset,
  input  wire        load,
  input  wire [31:0] load_value,
  input  wire        count,
  input  wire [3:0]  amount,
  output wire [31:0] value
);

  reg  [15:0] low;
  reg  [15:0] high;
  reg  [15:0] high_next;
  wire [16:0] low_sum;
  wire        carry;
  wire        high_full;

  // Add in the low half only; a 32-bit carry chain does not fit the cycle
  assign low_sum = {1'b0, low} + {13'd0, amount};
  assign carry = low_sum[16];
  assign high_full = high == 16'hffff;

  always @(posedge clk) begin
    if (reset) begin
      low <= 16'd0;
      high <= 16'd0;
    end else if (load) begin
      low <= load_value[15:0];
      high <= load_value[31:16];
    end else if (count && carry && high_full) begin
      low <= 16'hffff;
    end else if (count) begin
      low <= low_sum[15:0];
      if (carry)
        high <= high_next;
    end
  end

  // Keep the upper half plus one ready before the low half wraps
  always @(posedge clk) begin
    if (reset)
      high_next <= 16'd1;
    else if (load)
      high_next <= load_value[31:16] + 16'd1;
    else if (count && carry && !high_full)
      high_next <= high_next + 16'd1;
  end

  assign value = {high, low};

endmodule
