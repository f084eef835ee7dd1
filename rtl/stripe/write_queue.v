// Stripe write queue and pick
module write_queue (
  input  wire        clk,
  input  wire        reset,
  input  wire        in_valid,
  input  wire        in_last,
  input  wire        in_skip,
  input  wire [1:0]  in_band,
  input  wire [10:0] in_address,
  input  wire [63:0] in_data,
  input  wire [1:0]  read_band,
  input  wire [7:0]  read_mark,
  input  wire        seam,
  input  wire [11:0] bank_busy,
  output reg  [11:0] write_enable,
  output reg  [7:0]  write_row,
  output reg  [63:0] write_data,
  output reg         credit,
  output reg  [11:0] part_done,
  output reg         refused,
  output reg         band_hold
);

  localparam ENTRIES = 8;

  integer index;
  integer other;

  reg  [ENTRIES-1:0]    valid;
  reg  [ENTRIES-1:0]    below_mark;
  reg  [ENTRIES-1:0]    entry_skip;
  reg  [2*ENTRIES-1:0]  entry_band;
  reg  [12*ENTRIES-1:0] entry_bank;
  reg  [8*ENTRIES-1:0]  entry_row;
  reg  [64*ENTRIES-1:0] entry_data;
  reg  [4*ENTRIES-1:0]  entry_tag;

  wire [ENTRIES*ENTRIES-1:0] older;

  reg  [11:0] arrived;

  wire [2:0]  in_bank;
  wire [7:0]  in_row;
  wire [7:0]  unused_row_next;
  wire [5:0]  in_bank_bit;
  wire [11:0] in_bank_select;

  reg  [ENTRIES-1:0] free_slot;
  reg  [ENTRIES-1:0] band_ok;
  reg  [ENTRIES-1:0] bank_free;
  reg  [ENTRIES-1:0] eligible;
  reg  [ENTRIES-1:0] pick;
  reg  [ENTRIES-1:0] oldest;
  reg  [ENTRIES-1:0] blocked;
  reg  [ENTRIES-1:0] ahead;
  reg  [1:0]         band_distance;
  reg  [3:0]         oldest_tag;
  reg  [3:0]         open_parts;
  reg  [11:0]        done_count;
  reg                refused_now;
  reg                band_hold_now;

  wire [ENTRIES-1:0] insert_slot;
  wire               part_closed;

  // Split the incoming address
  bank_address u_bank_address (
    .address  (in_address),
    .bank     (in_bank),
    .row      (in_row),
    .row_next (unused_row_next)
  );

  assign in_bank_bit = 6'd1 << in_bank;
  assign in_bank_select = in_band[0] ? {in_bank_bit, 6'd0} : {6'd0, in_bank_bit};

  // Choose the lowest free slot. The dispatcher's eight credits keep one free for every arriving word.
  always @(*) begin
    free_slot = {ENTRIES{1'b0}};
    for (index = ENTRIES - 1; index >= 0; index = index - 1) begin
      if (!valid[index]) begin
        free_slot = {ENTRIES{1'b0}};
        free_slot[index] = 1'b1;
      end
    end
  end

  assign insert_slot = in_valid ? free_slot : {ENTRIES{1'b0}};

  // Keep the age of every pair of slots
  genvar first;
  genvar second;
  generate
    for (first = 0; first < ENTRIES; first = first + 1) begin : age_row
      assign older[first * ENTRIES + first] = 1'b0;
      for (second = first + 1; second < ENTRIES; second = second + 1) begin : age_pair
        reg first_older;

        always @(posedge clk) begin
          if (insert_slot[first])
            first_older <= 1'b0;
          else if (insert_slot[second])
            first_older <= 1'b1;
        end

        assign older[first * ENTRIES + second] = first_older;
        assign older[second * ENTRIES + first] = !first_older;
      end
    end
  endgenerate

  // Store entries
  genvar slot;
  generate
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin : entry
      always @(posedge clk) begin
        if (reset)
          valid[slot] <= 1'b0;
        else if (insert_slot[slot])
          valid[slot] <= 1'b1;
        else if (pick[slot])
          valid[slot] <= 1'b0;
      end

      always @(posedge clk) begin
        if (insert_slot[slot]) begin
          entry_skip[slot] <= in_skip;
          entry_band[2*slot +: 2] <= in_band;
          entry_bank[12*slot +: 12] <= in_bank_select;
          entry_row[8*slot +: 8] <= in_row;
          entry_data[64*slot +: 64] <= in_data;
          entry_tag[4*slot +: 4] <= arrived[3:0];
        end
      end

      // Compare the row with the read mark a cycle ahead of the pick. A seam clears every flag,
      // because the old band's mark must not admit a write into the half that the seam makes the
      // read band's.
      always @(posedge clk) begin
        if (reset || seam)
          below_mark[slot] <= 1'b0;
        else if (insert_slot[slot])
          below_mark[slot] <= in_row < read_mark;
        else
          below_mark[slot] <= entry_row[8*slot +: 8] < read_mark;
      end
    end
  endgenerate

  // Find eligible entries
  always @(*) begin
    for (index = 0; index < ENTRIES; index = index + 1) begin
      band_distance = entry_band[2*index +: 2] - read_band;
      band_ok[index] = band_distance == 2'd0 || band_distance == 2'd1
                       || (band_distance == 2'd2 && below_mark[index]);
      bank_free[index] = !(|(entry_bank[12*index +: 12] & bank_busy));
      eligible[index] = valid[index] && (entry_skip[index] || (band_ok[index] && bank_free[index]));
    end
  end

  // Pick the oldest eligible entry
  always @(*) begin
    for (index = 0; index < ENTRIES; index = index + 1) begin
      for (other = 0; other < ENTRIES; other = other + 1) begin
        ahead[other] = older[other * ENTRIES + index];
      end
      blocked[index] = |(eligible & ahead);
      pick[index] = eligible[index] && !blocked[index];
      oldest[index] = valid[index] && !(|(valid & ahead));
    end
  end

  // Drive the bank pins
  always @(*) begin
    write_enable = 12'd0;
    write_row = 8'd0;
    write_data = 64'd0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      write_enable = write_enable | ({12{pick[index] && !entry_skip[index]}} & entry_bank[12*index +: 12]);
      write_row = write_row | ({8{pick[index]}} & entry_row[8*index +: 8]);
      write_data = write_data | ({64{pick[index]}} & entry_data[64*index +: 64]);
    end
  end

  // Return a credit for each retired entry
  always @(posedge clk) begin
    if (reset)
      credit <= 1'b0;
    else
      credit <= |pick;
  end

  // Count parts whose last word or skip has arrived
  assign part_closed = in_valid && (in_last || in_skip);

  always @(posedge clk) begin
    if (reset)
      arrived <= 12'd0;
    else if (part_closed)
      arrived <= arrived + 12'd1;
  end

  // Count the parts older than the oldest queued entry, which are all complete. A tag holds the
  // arrival count modulo 16, which is enough while fewer than 16 parts close behind a waiting entry.
  always @(*) begin
    oldest_tag = 4'd0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      oldest_tag = oldest_tag | ({4{oldest[index]}} & entry_tag[4*index +: 4]);
    end
    open_parts = arrived[3:0] - oldest_tag;
    if (|valid)
      done_count = arrived - {8'd0, open_parts};
    else
      done_count = arrived;
  end

  always @(posedge clk) begin
    if (reset)
      part_done <= 12'd0;
    else
      part_done <= done_count;
  end

  // Report why the oldest write waits
  always @(*) begin
    refused_now = 1'b0;
    band_hold_now = 1'b0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      if (oldest[index] && !entry_skip[index] && !band_ok[index])
        band_hold_now = 1'b1;
      if (oldest[index] && !entry_skip[index] && band_ok[index] && !bank_free[index])
        refused_now = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      refused <= 1'b0;
      band_hold <= 1'b0;
    end else begin
      refused <= refused_now;
      band_hold <= band_hold_now;
    end
  end

endmodule
