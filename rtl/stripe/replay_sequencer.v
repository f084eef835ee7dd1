// Replay sequencer
module replay_sequencer #(
  parameter OUT_FIFO_DEPTH = 16
) (
  input  wire          clk,
  input  wire          reset,
  input  wire          in_valid,
  input  wire          in_seam,
  input  wire [10:0]   in_address,
  input  wire [9:0]    in_words,
  input  wire          word_sent,
  output reg  [1:0]    read_band,
  output reg  [7:0]    read_mark,
  output wire          seam,
  output reg           credit,
  output reg  [11:0]   read_enable,
  output reg  [7:0]    read_row,
  output reg  [7:0]    read_row_next,
  output reg  [5:0]    read_on_next_row,
  output reg           data_valid,
  output reg           data_pair,
  output reg  [11:0]   data_first,
  output reg  [11:0]   data_second
);

  localparam [4:0] ROOM = OUT_FIFO_DEPTH[4:0];

  // Request queue, entry 0 at the head
  reg  [1:0]  queue_valid;
  reg  [1:0]  queue_seam;
  reg  [5:0]  queue_bank;
  reg  [15:0] queue_row;
  reg  [19:0] queue_words;

  // Request being read
  reg         cursor_valid;
  reg         cursor_pair;
  reg  [2:0]  cursor_bank;
  reg  [7:0]  cursor_row;
  reg  [9:0]  cursor_words;

  reg  [4:0]  room;

  reg         issued_pair;
  reg  [11:0] issued_first;

  wire [2:0]  in_bank;
  wire [7:0]  in_row;
  wire [7:0]  in_row_next;

  wire        start_from_queue;
  wire        start_from_input;
  wire        start;
  wire        start_seam;
  wire [2:0]  start_bank;
  wire [7:0]  start_row;
  wire [7:0]  start_row_next;
  wire [9:0]  start_words;

  wire        source_pair;
  wire [2:0]  source_bank;
  wire [7:0]  source_row;
  wire [7:0]  source_row_next;
  wire [9:0]  source_words;

  wire        seam_now;
  wire        issue;
  wire        consume;
  wire        last;
  wire        push;
  wire        pop;
  wire [1:0]  queue_count;
  wire [1:0]  queue_count_next;

  wire [2:0]  advance;
  wire [3:0]  bank_sum;
  wire        row_carry;
  wire [2:0]  next_bank;
  wire [2:0]  second_bank;
  wire [5:0]  first_bit;
  wire [5:0]  second_bit;
  wire [11:0] first_select;
  wire [11:0] second_select;

  // Split the incoming address
  bank_address u_bank_address (
    .address  (in_address),
    .bank     (in_bank),
    .row      (in_row),
    .row_next (in_row_next)
  );

  // Start a new request or seam when the cursor is free
  assign start_from_queue = !cursor_valid && queue_valid[0];
  assign start_from_input = !cursor_valid && !queue_valid[0] && in_valid;
  assign start = start_from_queue || start_from_input;
  assign start_seam = start_from_queue ? queue_seam[0] : in_seam;
  assign start_bank = start_from_queue ? queue_bank[2:0] : in_bank;
  assign start_row = start_from_queue ? queue_row[7:0] : in_row;
  assign start_row_next = start_from_queue ? queue_row[7:0] + 8'd1 : in_row_next;
  assign start_words = start_from_queue ? queue_words[9:0] : in_words;

  assign source_pair = cursor_valid ? cursor_pair : 1'b1;
  assign source_bank = cursor_valid ? cursor_bank : start_bank;
  assign source_row = cursor_valid ? cursor_row : start_row;
  assign source_row_next = cursor_valid ? cursor_row + 8'd1 : start_row_next;
  assign source_words = cursor_valid ? cursor_words : start_words;

  // Issue while the output FIFO has room for the pixel word
  assign seam_now = start && start_seam;
  assign issue = (cursor_valid || (start && !start_seam)) && room != 5'd0;
  assign consume = seam_now || (start && issue);

  // Step through the banks of the half
  assign advance = source_pair ? 3'd2 : 3'd1;
  assign last = source_words <= {7'd0, advance};
  assign bank_sum = {1'b0, source_bank} + {1'b0, advance};
  assign row_carry = bank_sum >= 4'd6;
  assign next_bank = row_carry ? bank_sum[2:0] - 3'd6 : bank_sum[2:0];
  assign second_bank = source_bank == 3'd5 ? 3'd0 : source_bank + 3'd1;

  // Select banks in the half of the read band
  assign first_bit = 6'd1 << source_bank;
  assign second_bit = source_pair ? 6'd1 << second_bank : 6'd0;
  assign first_select = read_band[0] ? {first_bit, 6'd0} : {6'd0, first_bit};
  assign second_select = read_band[0] ? {second_bit, 6'd0} : {6'd0, second_bit};

  // Move the cursor
  always @(posedge clk) begin
    if (reset)
      cursor_valid <= 1'b0;
    else if (issue)
      cursor_valid <= !last;
  end

  always @(posedge clk) begin
    if (issue) begin
      cursor_pair <= !source_pair;
      cursor_bank <= next_bank;
      cursor_row <= row_carry ? source_row_next : source_row;
      cursor_words <= source_words - {7'd0, advance};
    end
  end

  // Queue requests that cannot start at once
  assign pop = start_from_queue && consume;
  assign push = in_valid && !(start_from_input && consume);
  assign queue_count = {queue_valid[1], queue_valid[0] && !queue_valid[1]};
  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};

  always @(posedge clk) begin
    if (reset)
      queue_valid <= 2'b00;
    else
      queue_valid <= {queue_count_next == 2'd2, queue_count_next != 2'd0};
  end

  always @(posedge clk) begin
    if (pop && queue_valid[1]) begin
      queue_seam[0] <= queue_seam[1];
      queue_bank[2:0] <= queue_bank[5:3];
      queue_row[7:0] <= queue_row[15:8];
      queue_words[9:0] <= queue_words[19:10];
    end else if (push && (pop || !queue_valid[0])) begin
      queue_seam[0] <= in_seam;
      queue_bank[2:0] <= in_bank;
      queue_row[7:0] <= in_row;
      queue_words[9:0] <= in_words;
    end
  end

  always @(posedge clk) begin
    if (push && (pop ? queue_valid[1] : queue_valid[0])) begin
      queue_seam[1] <= in_seam;
      queue_bank[5:3] <= in_bank;
      queue_row[15:8] <= in_row;
      queue_words[19:10] <= in_words;
    end
  end

  // Change the read band at a seam
  always @(posedge clk) begin
    if (reset)
      read_band <= 2'd0;
    else if (seam_now)
      read_band <= read_band + 2'd1;
  end

  assign seam = seam_now;

  // Keep the row of the first word of the read band not read yet
  always @(posedge clk) begin
    if (reset || seam_now)
      read_mark <= 8'd0;
    else if (issue)
      read_mark <= row_carry ? source_row_next : source_row;
  end

  // Return a credit for each finished request or seam
  always @(posedge clk) begin
    if (reset)
      credit <= 1'b0;
    else
      credit <= seam_now || (issue && last);
  end

  // Reserve a FIFO word for every issue
  always @(posedge clk) begin
    if (reset)
      room <= ROOM;
    else
      room <= room - {4'd0, issue} + {4'd0, word_sent};
  end

  // Register bank reads
  always @(posedge clk) begin
    if (reset)
      read_enable <= 12'd0;
    else if (issue)
      read_enable <= first_select | second_select;
    else
      read_enable <= 12'd0;
  end

  // Hold both rows, since a bank below the first bank of a read takes the next row
  always @(posedge clk) begin
    if (issue) begin
      read_row <= source_row;
      read_row_next <= source_row_next;
      read_on_next_row <= ~(6'b111111 << source_bank);
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      issued_pair <= source_pair;
      issued_first <= first_select;
    end
  end

  // Align read order with the bank data
  always @(posedge clk) begin
    if (reset)
      data_valid <= 1'b0;
    else
      data_valid <= |read_enable;
  end

  always @(posedge clk) begin
    if (|read_enable) begin
      data_pair <= issued_pair;
      data_first <= issued_first;
      data_second <= read_enable & ~issued_first;
    end
  end

endmodule
