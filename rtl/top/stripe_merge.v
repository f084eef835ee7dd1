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

  localparam [3:0] DEPTH = 4'd8;
  localparam [3:0] ROOM = 4'd8;

  // Part queue
  reg  [1:0]   queue_stripe [0:7];
  reg  [9:0]   queue_words [0:7];
  reg  [10:0]  queue_line [0:7];
  reg  [10:0]  queue_col [0:7];
  reg  [2:0]   write_pointer;
  reg  [2:0]   take_pointer;
  reg  [2:0]   grant_pointer;
  reg  [3:0]   queue_count;
  wire [3:0]   queue_count_next;
  reg  [3:0]   ungranted_count;
  wire [3:0]   ungranted_count_next;
  reg          queue_filled;
  reg          grant_partial;
  reg  [9:0]   grant_left;

  // Part being sent
  reg          active;
  reg  [1:0]   current_stripe;
  reg  [9:0]   remaining;
  reg          last_word;
  reg  [10:0]  current_line;
  reg  [10:0]  current_col;

  // Arriving words and the words held for each stripe
  reg  [3:0]   word_valid;
  reg  [95:0]  word_data [0:3];
  reg  [95:0]  held_data [0:31];
  reg  [2:0]   held_write [0:3];
  reg  [2:0]   held_read [0:3];
  reg  [3:0]   held_count [0:3];
  reg  [9:0]   occupancy [0:3];
  wire [3:0]   held_empty;
  wire [3:0]   hold_push;
  wire [3:0]   hold_pop;
  wire [95:0]  held_head [0:3];
  reg  [95:0]  selected_data;

  wire         send;
  wire         finishing;
  wire         take;
  wire         take_ungranted;
  wire [9:0]   take_left;
  wire [1:0]   ahead_stripe;
  wire [9:0]   ahead_left;
  wire [3:0]   ahead_room;
  wire         ahead_free;
  wire [9:0]   ahead_words;
  wire         ahead_grant;
  wire         grant;
  wire [1:0]   grant_stripe;
  wire [9:0]   grant_amount;
  wire         grant_done;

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
      write_pointer <= 3'd0;
    else if (part_valid)
      write_pointer <= write_pointer + 3'd1;
  end

  // Take the next part for the bus once the last word of the current one goes
  assign send = active && (!held_empty[current_stripe] || word_valid[current_stripe]);
  assign finishing = send && last_word;
  assign take = (!active || finishing) && queue_filled;

  always @(posedge clk) begin
    if (core_reset)
      take_pointer <= 3'd0;
    else if (take)
      take_pointer <= take_pointer + 3'd1;
  end

  assign queue_count_next = queue_count + {3'd0, part_valid} - {3'd0, take};

  always @(posedge clk) begin
    if (core_reset) begin
      queue_count <= 4'd0;
      queue_filled <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_filled <= queue_count_next != 4'd0;
    end
  end

  // Keep room for two parts, because the walk decides a cycle before its
  // part arrives
  always @(posedge clk) begin
    if (core_reset)
      part_ready <= 1'b0;
    else
      part_ready <= queue_count_next <= DEPTH - 4'd2;
  end

  // Grant a part that is taken before all its words are granted in full at
  // once, as its words go straight to the bus. Grant the parts behind it
  // ahead of time, in order, as far as the room kept for their stripe. A
  // grant is counted from its register, so a stripe granted in the cycle
  // before gets no grant ahead of time. Grants ahead of time are even, as
  // parts are, so every grant is a whole number of groups.
  assign take_ungranted = take && grant_pointer == take_pointer && ungranted_count != 4'd0;
  assign take_left = grant_partial ? grant_left : queue_words[take_pointer];

  assign ahead_stripe = queue_stripe[grant_pointer];
  assign ahead_left = grant_partial ? grant_left : queue_words[grant_pointer];
  assign ahead_free = occupancy[ahead_stripe] < {6'd0, ROOM - 4'd1} && !grant_valid[ahead_stripe];
  assign ahead_room = {ROOM[3:1] - occupancy[ahead_stripe][3:1] - {2'd0, occupancy[ahead_stripe][0]}, 1'b0};
  assign ahead_words = (ahead_left > {6'd0, ahead_room}) ? {6'd0, ahead_room} : ahead_left;
  assign ahead_grant = !take_ungranted && ungranted_count != 4'd0 && ahead_free;

  assign grant = take_ungranted || ahead_grant;
  assign grant_stripe = take_ungranted ? queue_stripe[take_pointer] : ahead_stripe;
  assign grant_amount = take_ungranted ? take_left : ahead_words;
  assign grant_done = take_ungranted || (ahead_grant && ahead_words == ahead_left);

  always @(posedge clk) begin
    if (core_reset)
      grant_pointer <= 3'd0;
    else if (grant_done)
      grant_pointer <= grant_pointer + 3'd1;
  end

  assign ungranted_count_next = ungranted_count + {3'd0, part_valid} - {3'd0, grant_done};

  always @(posedge clk) begin
    if (core_reset)
      ungranted_count <= 4'd0;
    else
      ungranted_count <= ungranted_count_next;
  end

  always @(posedge clk) begin
    if (core_reset)
      grant_partial <= 1'b0;
    else if (grant_done)
      grant_partial <= 1'b0;
    else if (grant)
      grant_partial <= 1'b1;
  end

  always @(posedge clk) begin
    if (grant)
      grant_left <= ahead_left - ahead_words;
  end

  always @(posedge clk) begin
    if (core_reset)
      grant_valid <= 4'd0;
    else if (grant)
      grant_valid <= 4'b0001 << grant_stripe;
    else
      grant_valid <= 4'd0;
  end

  always @(posedge clk) begin
    if (grant)
      grant_words <= grant_amount;
  end

  // Capture stripe words
  always @(posedge clk) begin
    if (core_reset)
      word_valid <= 4'd0;
    else
      word_valid <= out_valid;
  end

  genvar g;
  genvar e;
  generate
    for (g = 0; g < 4; g = g + 1) begin : stripe_words
      always @(posedge clk) begin
        if (out_valid[g])
          word_data[g] <= out_data[96*g +: 96];
      end

      localparam [1:0] STRIPE = g;

      // Hold the words of a stripe that is not on the bus
      assign held_empty[g] = held_count[g] == 4'd0;
      assign hold_push[g] = word_valid[g] && !(active && current_stripe == g && held_empty[g]);
      assign hold_pop[g] = send && current_stripe == g && !held_empty[g];

      for (e = 0; e < 8; e = e + 1) begin : entry
        always @(posedge clk) begin
          if (hold_push[g] && held_write[g] == e)
            held_data[8*g + e] <= word_data[g];
        end
      end

      assign held_head[g] = held_data[{STRIPE, held_read[g]}];

      always @(posedge clk) begin
        if (core_reset) begin
          held_write[g] <= 3'd0;
          held_read[g] <= 3'd0;
          held_count[g] <= 4'd0;
        end else begin
          if (hold_push[g])
            held_write[g] <= held_write[g] + 3'd1;
          if (hold_pop[g])
            held_read[g] <= held_read[g] + 3'd1;
          held_count[g] <= held_count[g] + {3'd0, hold_push[g]} - {3'd0, hold_pop[g]};
        end
      end

      // Count the words granted and not yet on the bus
      always @(posedge clk) begin
        if (core_reset)
          occupancy[g] <= 10'd0;
        else
          occupancy[g] <= occupancy[g] + (grant_valid[g] ? grant_words : 10'd0)
                          - {9'd0, send && current_stripe == g};
      end
    end
  endgenerate

  // Pick the current stripe's oldest word
  always @(*) begin
    if (held_empty[current_stripe])
      selected_data = word_data[current_stripe];
    else
      selected_data = held_head[current_stripe];
  end

  // Follow the part on the bus, with its last word flagged a cycle ahead
  always @(posedge clk) begin
    if (core_reset)
      active <= 1'b0;
    else if (take)
      active <= 1'b1;
    else if (finishing)
      active <= 1'b0;
  end

  always @(posedge clk) begin
    if (take)
      current_stripe <= queue_stripe[take_pointer];
  end

  always @(posedge clk) begin
    if (core_reset)
      remaining <= 10'd0;
    else if (take)
      remaining <= queue_words[take_pointer];
    else if (send)
      remaining <= remaining - 10'd1;
  end

  always @(posedge clk) begin
    if (core_reset)
      last_word <= 1'b0;
    else if (take)
      last_word <= queue_words[take_pointer] == 10'd1;
    else if (send)
      last_word <= remaining == 10'd2;
  end

  always @(posedge clk) begin
    if (take) begin
      current_line <= queue_line[take_pointer];
      current_col <= queue_col[take_pointer];
    end else if (send) begin
      current_col <= current_col + 11'd1;
    end
  end

  // Drive the pixel bus
  always @(posedge clk) begin
    if (core_reset)
      pix_valid <= 1'b0;
    else
      pix_valid <= send;
  end

  always @(posedge clk) begin
    if (send) begin
      pix_line <= current_line;
      pix_col <= current_col;
      pix_data <= selected_data;
    end
  end

endmodule
