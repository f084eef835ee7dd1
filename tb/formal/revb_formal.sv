// Revision B pick proofs
module revb_formal (
  input wire        clk,
  input wire        rst_n,
  input wire        wr_valid,
  input wire        wr_last,
  input wire        wr_skip,
  input wire [1:0]  wr_band,
  input wire [10:0] wr_addr,
  input wire [63:0] wr_data,
  input wire        rq_valid,
  input wire        rq_seam,
  input wire [10:0] rq_addr,
  input wire [9:0]  rq_words,
  input wire        grant_valid,
  input wire [9:0]  grant_words
);

  localparam ENTRIES = 8;

  integer index;
  integer other;
  integer third;

  // Stripe with free inputs; the ring side is idle
  stripe u_stripe (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .core_rst_ring  (1'b0),
    .ring_rst_core  (1'b0),
    .wr_valid       (wr_valid),
    .wr_last        (wr_last),
    .wr_skip        (wr_skip),
    .wr_band        (wr_band),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_credit      (),
    .part_done      (),
    .rq_valid       (rq_valid),
    .rq_seam        (rq_seam),
    .rq_addr        (rq_addr),
    .rq_words       (rq_words),
    .rq_credit      (),
    .grant_valid    (grant_valid),
    .grant_words    (grant_words),
    .out_valid      (),
    .out_data       (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       ()
  );

  // Queue and sequencer state
  wire                  core_reset = u_stripe.core_reset;
  wire [ENTRIES-1:0]    valid = u_stripe.u_write_queue.valid;
  wire [ENTRIES-1:0]    skip = u_stripe.u_write_queue.entry_skip;
  wire [2*ENTRIES-1:0]  band = u_stripe.u_write_queue.entry_band;
  wire [12*ENTRIES-1:0] bank = u_stripe.u_write_queue.entry_bank;
  wire [8*ENTRIES-1:0]  row = u_stripe.u_write_queue.entry_row;
  wire [ENTRIES*ENTRIES-1:0] older = u_stripe.u_write_queue.older;
  wire [ENTRIES-1:0]    pick = u_stripe.u_write_queue.pick;
  wire [4:0]            wait_count = u_stripe.u_write_queue.wait_count;
  wire                  take_bank = u_stripe.u_write_queue.take_bank;
  wire                  fifo_high = u_stripe.u_write_queue.fifo_high;
  wire                  arrival = u_stripe.u_write_queue.in_valid;
  wire                  arrival_skip = u_stripe.u_write_queue.in_skip;
  wire [1:0]            arrival_band = u_stripe.u_write_queue.in_band;
  wire [2:0]            arrival_bank = u_stripe.u_write_queue.in_bank;
  wire [7:0]            arrival_row = u_stripe.u_write_queue.in_row;
  wire [11:0]           write_enable = u_stripe.write_enable;
  wire [7:0]            write_row = u_stripe.write_row;
  wire [1:0]            read_band = u_stripe.read_band;
  wire [11:0]           read_enable = u_stripe.read_enable;
  wire [7:0]            read_row = u_stripe.read_row;
  wire [7:0]            read_row_next = u_stripe.read_row_next;
  wire [5:0]            read_on_next_row = u_stripe.read_on_next_row;
  wire                  seam_now = u_stripe.u_replay_sequencer.seam_now;
  wire                  read_waiting = (u_stripe.u_replay_sequencer.cursor_valid
                                        || (u_stripe.u_replay_sequencer.start
                                            && !u_stripe.u_replay_sequencer.start_seam))
                                       && u_stripe.u_replay_sequencer.room != 5'd0;
  wire                  reads_held = u_stripe.u_replay_sequencer.hold_reads && read_waiting;
  wire [4:0]            fifo_level = u_stripe.u_output_fifo.level;

  // Judge only after a core reset
  reg ready = 1'b0;
  reg was_active = 1'b0;

  always @(posedge clk) begin
    if (core_reset)
      ready <= 1'b1;
    was_active <= ready && !core_reset;
  end

  wire active = ready && !core_reset;

  // Band distance, refusal and band hold of each entry
  reg [1:0]         distance [0:ENTRIES-1];
  reg [ENTRIES-1:0] passes_hold;
  reg [ENTRIES-1:0] bank_read;
  reg [ENTRIES-1:0] first;
  reg               any_older;

  always @(*) begin
    for (index = 0; index < ENTRIES; index = index + 1) begin
      distance[index] = band[2*index +: 2] - read_band;
      passes_hold[index] = distance[index] == 2'd0 || distance[index] == 2'd1;
      bank_read[index] = |(bank[12*index +: 12] & read_enable);
      any_older = 1'b0;
      for (other = 0; other < ENTRIES; other = other + 1) begin
        if (other != index && valid[other] && older[other * ENTRIES + index])
          any_older = 1'b1;
      end
      first[index] = valid[index] && !any_older;
    end
  end

  // Entries of the read band
  reg [ENTRIES-1:0] in_read_band;

  always @(*) begin
    for (index = 0; index < ENTRIES; index = index + 1)
      in_read_band[index] = distance[index] == 2'd0;
  end

  wire oldest_refused = |(first & ~skip & passes_hold & bank_read);
  wire oldest_retires = |(first & pick);

  // Age order of the queued entries
  reg age_ordered;

  always @(*) begin
    age_ordered = 1'b1;
    for (index = 0; index < ENTRIES; index = index + 1)
      for (other = 0; other < ENTRIES; other = other + 1)
        for (third = 0; third < ENTRIES; third = third + 1)
          if (index != other && other != third && index != third
              && valid[index] && valid[other] && valid[third]
              && older[index * ENTRIES + other] && older[other * ENTRIES + third]
              && !older[index * ENTRIES + third])
            age_ordered = 1'b0;
  end

  // Bank select of each entry: one bank, in the half of its band
  reg banks_formed;

  always @(*) begin
    banks_formed = 1'b1;
    for (index = 0; index < ENTRIES; index = index + 1)
      if (valid[index]
          && ((bank[12*index +: 12] & (bank[12*index +: 12] - 12'd1)) != 12'd0
              || (band[2*index] ? bank[12*index +: 6] : bank[12*index + 6 +: 6]) != 6'd0
              || bank[12*index +: 12] == 12'd0))
        banks_formed = 1'b0;
  end

  // Reads stay in the half of the read band, two banks at most
  wire [11:0] read_half = read_band[0] ? 12'hFC0 : 12'h03F;
  wire [11:0] read_rest = read_enable & (read_enable - 12'd1);
  wire        reads_formed = (read_enable & ~read_half) == 12'd0
                             && (read_rest & (read_rest - 12'd1)) == 12'd0;

  // Hold the queue and the reads to the shape that their own updates keep
  always @(*) begin
    if (active) begin
      assert (banks_formed);
      assert (reads_formed);
      assert (age_ordered);
      assert (wait_count <= 5'd16);
    end
  end

  // A write of the read band queued or arriving
  reg read_band_write;

  always @(*) begin
    read_band_write = arrival && !arrival_skip && arrival_band == read_band;
    for (index = 0; index < ENTRIES; index = index + 1)
      if (valid[index] && !skip[index] && band[2*index +: 2] == read_band)
        read_band_write = 1'b1;
  end

`ifdef SEAM_AFTER_BAND
  // Send a seam only after every write of the old band has retired (interface, Requests)
  always @(*) begin
    if (active)
      assume (!(seam_now && read_band_write));
  end
`endif

`ifdef CHECK_COUNT
  // Count refusals of the oldest write, as the specification defines the wait
  reg [4:0] refusals = 5'd0;
  reg       took = 1'b0;
  reg       took_refused = 1'b0;

  always @(posedge clk) begin
    if (core_reset || !(|valid) || oldest_retires)
      refusals <= 5'd0;
    else if (oldest_refused && refusals != 5'd16)
      refusals <= refusals + 5'd1;
    took <= take_bank && !core_reset;
    took_refused <= take_bank && oldest_refused && !core_reset;
  end

  // The RTL clears its count in the takeover cycle, one cycle before the write
  // retires, so the count reads 0 in the cycle after a takeover.
  always @(*) begin
    if (active) begin
      assert (refusals <= 5'd16);
      assert (refusals == 5'd0 || |(first & ~skip & in_read_band));
      assert (wait_count == (took ? 5'd0 : refusals));
      assert (!took_refused || oldest_retires);
    end
  end
`endif

`ifdef CHECK_TAKEOVER
  // Take the bank only at a count of 16 with eight FIFO words a cycle earlier
  reg [4:0] level_before = 5'd0;

  always @(posedge clk)
    level_before <= fifo_level;

  always @(*) begin
    if (active && was_active) begin
      assert (fifo_high == (level_before >= 5'd8));
      assert (!take_bank || (wait_count == 5'd16 && level_before >= 5'd8));
      assert (!reads_held || take_bank);
    end
  end
`endif

`ifdef CHECK_BAND_HOLD
  // Write only entries that pass the band hold
  reg [11:0] picked_banks;

  always @(*) begin
    picked_banks = 12'd0;
    for (index = 0; index < ENTRIES; index = index + 1)
      if (pick[index] && !skip[index])
        picked_banks = picked_banks | bank[12*index +: 12];
  end

  always @(*) begin
    if (active) begin
      assert ((pick & (pick - 8'd1)) == 8'd0);
      assert (write_enable == picked_banks);
      for (index = 0; index < ENTRIES; index = index + 1)
        if (pick[index] && !skip[index])
          assert (valid[index] && passes_hold[index]);
    end
  end
`endif

`ifdef CHECK_OVERWRITE
  // Hold one freely chosen word of the band store. Registers without reset or
  // next value stand in for anyconst, which read_slang does not take.
  reg       word_half;
  reg [2:0] word_bank;
  reg [7:0] word_row;

  always @(posedge clk) begin
    word_half <= word_half;
    word_bank <= word_bank;
    word_row <= word_row;
  end

  always @(*)
    assume (word_bank < 3'd6);

  wire [3:0] word_select = word_half ? 4'd6 + {1'b0, word_bank} : {1'b0, word_bank};

  // Bank pins as the bank array drives them
  wire       bank_enable = read_enable[word_select] || write_enable[word_select];
  wire       bank_write = write_enable[word_select];
  wire [7:0] bank_read_row = read_on_next_row[word_bank] ? read_row_next : read_row;
  wire [7:0] bank_address = read_enable[word_select] ? bank_read_row : write_row;
  wire       word_written = bank_enable && bank_write && bank_address == word_row;
  wire       word_read = bank_enable && !bank_write && bank_address == word_row;

  wire arrival_to_word = arrival && !arrival_skip && arrival_band[0] == word_half
                         && arrival_bank == word_bank && arrival_row == word_row;

  reg [ENTRIES-1:0] to_word;
  reg [1:0]         picked_band;

  always @(*) begin
    picked_band = 2'd0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      to_word[index] = valid[index] && !skip[index] && bank[12*index + word_select]
                       && row[8*index +: 8] == word_row;
      if (pick[index])
        picked_band = picked_band | band[2*index +: 2];
    end
  end

  // Claim the word for a band at the arrival of its write, until the seam that leaves the band
  reg [3:0] claimed = 4'd0;
  reg       stored = 1'b0;
  reg [1:0] stored_band = 2'd0;

  always @(posedge clk) begin
    if (core_reset) begin
      claimed <= 4'd0;
    end else begin
      if (arrival_to_word)
        claimed[arrival_band] <= 1'b1;
      if (seam_now)
        claimed[read_band] <= 1'b0;
    end
  end

  // Keep the word unread from its bank write until it is read or its band is left
  always @(posedge clk) begin
    if (core_reset) begin
      stored <= 1'b0;
    end else if (word_written) begin
      stored <= 1'b1;
      stored_band <= picked_band;
    end else if (word_read || (seam_now && read_band == stored_band)) begin
      stored <= 1'b0;
    end
  end

  // Write each word once in a band, no more than two bands ahead and never for a
  // band already left (interface, Band store and Where requests meet)
  always @(*) begin
    if (active) begin
      assume (!(arrival_to_word && claimed[arrival_band]));
      if (arrival && !arrival_skip)
        assume (arrival_band - read_band != 2'd3);
    end
  end

  reg one_per_band;

  always @(*) begin
    one_per_band = 1'b1;
    for (index = 0; index < ENTRIES; index = index + 1)
      for (other = index + 1; other < ENTRIES; other = other + 1)
        if (to_word[index] && to_word[other] && band[2*index +: 2] == band[2*other +: 2])
          one_per_band = 1'b0;
  end

  always @(*) begin
    if (active) begin
      assert (!(word_written && stored));
      assert (one_per_band);
      assert (!stored || (stored_band - read_band == 2'd0 || stored_band - read_band == 2'd1));
      assert (!stored || claimed[stored_band]);
      assert (!stored || stored_band[0] == word_half);
      assert ((claimed & (word_half ? 4'b0101 : 4'b1010)) == 4'd0);
      for (index = 0; index < ENTRIES; index = index + 1) begin
        if (valid[index] && !skip[index])
          assert (distance[index] != 2'd3);
        if (to_word[index])
          assert (claimed[band[2*index +: 2]] && !(stored && band[2*index +: 2] == stored_band));
      end
    end
  end
`endif

`ifdef CHECK_PORT_BOUND
  // Requests of a multiple of three words, as the partition ports define them
  wire       request_valid = u_stripe.request_valid;
  wire       request_seam = u_stripe.request_seam;
  wire [9:0] request_words = u_stripe.request_words;

  always @(*) begin
    if (active && request_valid && !request_seam)
      assume (request_words % 10'd3 == 10'd0 && request_words != 10'd0);
  end

  // Word counts left in the sequencer: a pair read follows a multiple of three, a single read one more
  wire       cursor_valid = u_stripe.u_replay_sequencer.cursor_valid;
  wire       cursor_pair = u_stripe.u_replay_sequencer.cursor_pair;
  wire [9:0] cursor_words = u_stripe.u_replay_sequencer.cursor_words;
  wire [1:0] queue_valid = u_stripe.u_replay_sequencer.queue_valid;
  wire [1:0] queue_seam = u_stripe.u_replay_sequencer.queue_seam;
  wire [19:0] queue_words = u_stripe.u_replay_sequencer.queue_words;

  always @(*) begin
    if (active)
      cover (wait_count == 5'd2);
  end

  always @(*) begin
    if (active) begin
      assert (wait_count <= 5'd2);
      assert (queue_valid != 2'b10);
      if (cursor_valid)
        assert (cursor_pair ? cursor_words % 10'd3 == 10'd0 && cursor_words != 10'd0
                            : cursor_words % 10'd3 == 10'd1);
      if (queue_valid[0] && !queue_seam[0])
        assert (queue_words[9:0] % 10'd3 == 10'd0 && queue_words[9:0] != 10'd0);
      if (queue_valid[1] && !queue_seam[1])
        assert (queue_words[19:10] % 10'd3 == 10'd0 && queue_words[19:10] != 10'd0);
    end
  end
`endif

`ifdef COVER
  // Show the rule acting, and a write held at a full count with fewer than eight words
  reg took_refused = 1'b0;

  always @(posedge clk)
    took_refused <= take_bank && oldest_refused && !core_reset;

  always @(*) begin
    if (active) begin
      cover (reads_held && oldest_refused);
      cover (took_refused && oldest_retires);
      cover (wait_count == 5'd16 && !fifo_high && oldest_refused && fifo_level == 5'd7);
    end
  end
`endif

endmodule
