// Word address to bank and row
module bank_address (
  input  wire [10:0] address,
  output wire [2:0]  bank,
  output wire [7:0]  row,
  output wire [7:0]  row_next
);

  wire [10:0] high_part;
  wire [8:0]  high_quotient;
  wire [2:0]  high_rest;
  wire [3:0]  low_quotient;
  wire [2:0]  low_rest;
  wire [3:0]  rest;
  wire        carry;
  wire [1:0]  unused_high_quotient;
  wire [7:0]  unused_high_rest;
  wire [1:0]  unused_low_quotient;
  wire [2:0]  unused_low_rest;
  wire        unused_row;
  wire        unused_row_next;

  // Divide bits 10:6 and 5:0 apart, so each division is a small table and only one short add follows
  assign high_part = {address[10:6], 6'd0};
  assign {unused_high_quotient, high_quotient} = high_part / 11'd6;
  assign {unused_high_rest, high_rest} = high_part % 11'd6;
  assign {unused_low_quotient, low_quotient} = address[5:0] / 6'd6;
  assign {unused_low_rest, low_rest} = address[5:0] % 6'd6;

  // Join the remainders
  assign rest = {1'b0, high_rest} + {1'b0, low_rest};
  assign carry = rest >= 4'd6;
  assign bank = carry ? rest[2:0] - 3'd6 : rest[2:0];
  assign {unused_row, row} = high_quotient + {5'd0, low_quotient} + {8'd0, carry};

  // Give the following row without an increment behind the sum
  assign {unused_row_next, row_next} = high_quotient + {5'd0, low_quotient} + {8'd0, carry} + 9'd1;

endmodule
