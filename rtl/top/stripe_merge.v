// Stripe merge and pixel bus
module stripe_merge (
  input  wire         clk,
  input  wire         core_reset,

  input  wire         part_valid,
  input  wire [1:0]   part_stripe,
  input  wire [9:0]   part_words,
  input  wire [10:0]  part_line,
  input  wire [10:0]  part_col,
  output reg          part_ready,

  output reg  [3:0]   grant_valid,
  output reg  [9:0]   grant_words,

  input  wire [3:0]   out_valid,
  input  wire [383:0] out_data,

  output reg          pix_valid,
  output reg  [10:0]  pix_line,
  output reg  [10:0]  pix_col,
  output reg  [95:0]  pix_data
);

  localparam [2:0] DEPTH = 3'd4;

  integer s;

  // Part queue
  reg  [1:0]              queue_stripe [0:DEPTH-1];
  reg  [9:0]              queue_words [0:DEPTH-1];
  reg  [10:0]             queue_line [0:DEPTH-1];
  reg  [10:0]             queue_col [0:DEPTH-1];
  reg  [1:0]              write_pointer;
  reg  [1:0]              read_pointer;
  reg  [2:0]              queue_count;
  wire [2:0]              queue_count_next;

  // Part being sent
  reg                     active;
  reg  [9:0]              remaining;
  reg                     last_word;
  reg                     queue_filled;
  reg  [10:0]             current_line;
  reg  [10:0]             current_col;

  // Arriving words
  reg  [3:0]              word_valid;
  reg  [95:0]             word_data [0:3];
  reg  [95:0]             selected_data;
  wire                    arrived;
  wire                    finishing;
  wire                    grant;

  // Fill the part queue
  always @(posedge clk) begin
    if (part_valid) begin
      queue_stripe[write_pointer] <= part_stripe;
      queue_words[write_pointer] <= part_words;
      queue_line[write_pointer] <= part_line;
      queue_col[write_pointer] <= part_col;
    end
  end

  always @(posedge clk) begin
    if (core_reset)
      write_pointer <= 2'd0;
    else if (part_valid)
      write_pointer <= write_pointer + 2'd1;
  end

  always @(posedge clk) begin
    if (core_reset)
      read_pointer <= 2'd0;
    else if (grant)
      read_pointer <= read_pointer + 2'd1;
  end

  assign queue_count_next = queue_count + {2'd0, part_valid} - {2'd0, grant};

  always @(posedge clk) begin
    if (core_reset)
      queue_count <= 3'd0;
    else
      queue_count <= queue_count_next;
  end

  always @(posedge clk) begin
    if (core_reset)
      queue_filled <= 1'b0;
    else
      queue_filled <= queue_count_next != 3'd0;
  end

  // Keep room for two parts, because the generator decides a cycle before
  // its part arrives
  always @(posedge clk) begin
    if (core_reset)
      part_ready <= 1'b0;
    else
      part_ready <= queue_count_next <= DEPTH - 3'd2;
  end

  // Capture stripe words
  always @(posedge clk) begin
    if (core_reset)
      word_valid <= 4'd0;
    else
      word_valid <= out_valid;
  end

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : capture
      always @(posedge clk) begin
        if (out_valid[g])
          word_data[g] <= out_data[96*g +: 96];
      end
    end
  endgenerate

  // Combine the stripes, since only the granted one sends
  always @(*) begin
    selected_data = 96'd0;
    for (s = 0; s < 4; s = s + 1) begin
      selected_data = selected_data | (word_data[s] & {96{word_valid[s]}});
    end
  end

  assign arrived = word_valid != 4'd0;
  assign finishing = arrived && last_word;

  // Grant the next part once the last word of the current one is in
  assign grant = (!active || finishing) && queue_filled;

  always @(posedge clk) begin
    if (core_reset)
      active <= 1'b0;
    else if (grant)
      active <= 1'b1;
    else if (finishing)
      active <= 1'b0;
  end

  // Count the words still due, with the last one flagged a cycle ahead
  always @(posedge clk) begin
    if (core_reset)
      remaining <= 10'd0;
    else if (grant)
      remaining <= queue_words[read_pointer];
    else if (arrived)
      remaining <= remaining - 10'd1;
  end

  always @(posedge clk) begin
    if (core_reset)
      last_word <= 1'b0;
    else if (grant)
      last_word <= queue_words[read_pointer] == 10'd1;
    else if (arrived)
      last_word <= remaining == 10'd2;
  end

  always @(posedge clk) begin
    if (grant) begin
      current_line <= queue_line[read_pointer];
      current_col <= queue_col[read_pointer];
    end else if (arrived) begin
      current_col <= current_col + 11'd1;
    end
  end

  always @(posedge clk) begin
    if (core_reset)
      grant_valid <= 4'd0;
    else if (grant)
      grant_valid <= 4'b0001 << queue_stripe[read_pointer];
    else
      grant_valid <= 4'd0;
  end

  always @(posedge clk) begin
    if (grant)
      grant_words <= queue_words[read_pointer];
  end

  // Drive the pixel bus
  always @(posedge clk) begin
    if (core_reset)
      pix_valid <= 1'b0;
    else
      pix_valid <= arrived;
  end

  always @(posedge clk) begin
    if (arrived) begin
      pix_line <= current_line;
      pix_col <= current_col;
      pix_data <= selected_data;
    end
  end

endmodule
