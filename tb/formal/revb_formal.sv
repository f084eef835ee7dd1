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
  wire                  cursor_valid = u_stripe.u_replay_sequencer.cursor_valid;
  wire [2:0]            cursor_bank = u_stripe.u_replay_sequencer.cursor_bank;
  wire [1:0]            queue_valid = u_stripe.u_replay_sequencer.queue_valid;
  wire [1:0]            queue_seam = u_stripe.u_replay_sequencer.queue_seam;
  wire [5:0]            queue_bank = u_stripe.u_replay_sequencer.queue_bank;
  wire [7:0]            read_mark = u_stripe.read_mark;
  wire [ENTRIES-1:0]    below_mark = u_stripe.u_write_queue.below_mark;

  // Judge only after a core reset
  reg ready = 1'b0;
  reg was_active = 1'b0;

  always @(posedge clk) begin
    if (core_reset)
      ready <= 1'b1;
    was_active <= ready && !core_reset;
  end

  wire active = ready && !core_reset;

  // Banks read in this cycle, first and last in read order. A read of two banks takes
  // bank a and a + 1, or banks 5 and 0 with bank 0 on the next row.
  wire [5:0] read_banks = read_band[0] ? read_enable[11:6] : read_enable[5:0];
  reg  [2:0] first_bank;
  reg  [2:0] last_bank;

  always @(*) begin
    first_bank = 3'd0;
    last_bank = 3'd0;
    for (index = 5; index >= 0; index = index - 1)
      if (read_banks[index])
        first_bank = index[2:0];
    for (index = 0; index < 6; index = index + 1)
      if (read_banks[index])
        last_bank = index[2:0];
    if (read_banks[0] && read_banks[5]) begin
      first_bank = 3'd5;
      last_bank = 3'd0;
    end
  end

  wire [7:0] first_row = read_on_next_row[first_bank] ? read_row_next : read_row;
  wire [7:0] last_row = read_on_next_row[last_bank] ? read_row_next : read_row;
  wire [2:0] after_bank = last_bank == 3'd5 ? 3'd0 : last_bank + 3'd1;
  wire [7:0] after_row = last_bank == 3'd5 ? last_row + 8'd1 : last_row;

  // Keep the word after the last word read in the read band, word 0 after a reset or seam
  reg [7:0] mark = 8'd0;
  reg [2:0] mark_bank = 3'd0;

  always @(posedge clk) begin
    if (core_reset || seam_now) begin
      mark <= 8'd0;
      mark_bank <= 3'd0;
    end else if (|read_banks) begin
      mark <= after_row;
      mark_bank <= after_bank;
    end
  end

  // The sequencer moves its mark when it issues a read, so the mark already counts the read
  // that holds the banks. The queue compares rows with it a cycle later.
  wire [7:0] mark_now = |read_banks ? after_row : mark;

  // Rows of the entries below the mark
  reg [ENTRIES-1:0] rows_below_mark;

  always @(*) begin
    for (index = 0; index < ENTRIES; index = index + 1)
      rows_below_mark[index] = row[8*index +: 8] < mark;
  end

  // Band distance, refusal and band hold of each entry
  reg [1:0]         distance [0:ENTRIES-1];
  reg [ENTRIES-1:0] passes_hold;
  reg [ENTRIES-1:0] two_ahead;
  reg [ENTRIES-1:0] bank_read;
  reg [ENTRIES-1:0] first;
  reg               any_older;

  always @(*) begin
    for (index = 0; index < ENTRIES; index = index + 1) begin
      distance[index] = band[2*index +: 2] - read_band;
      two_ahead[index] = distance[index] == 2'd2;
      passes_hold[index] = distance[index] == 2'd0 || distance[index] == 2'd1
                           || (two_ahead[index] && rows_below_mark[index]);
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
      claim_reads_in_half: assert (reads_formed);
      assert (age_ordered);
      assert (wait_count <= 5'd16);
      helper_mark: assert (read_mark == mark_now);
      helper_below_mark: assert (below_mark == rows_below_mark);
      assert (!cursor_valid || cursor_bank < 3'd6);
      assert (!queue_valid[0] || queue_seam[0] || queue_bank[2:0] < 3'd6);
      assert (!queue_valid[1] || queue_seam[1] || queue_bank[5:3] < 3'd6);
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

`ifdef READS_FORWARD
  // Read each band forward from the mark and within its 1,440 words, so the mark never falls
  always @(*) begin
    if (active && |read_banks)
      assume ((first_row > mark || (first_row == mark && first_bank >= mark_bank))
              && first_row < 8'd240 && last_row < 8'd240);
  end
`endif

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
      assert (refusals == 5'd0 || |(first & ~skip & passes_hold));
      claim_count: assert (wait_count == (took ? 5'd0 : refusals));
      claim_retire: assert (!took_refused || oldest_retires);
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
      claim_level: assert (fifo_high == (level_before >= 5'd8));
      claim_takeover: assert (!take_bank || (wait_count == 5'd16 && level_before >= 5'd8));
      claim_reads_held: assert (!reads_held || take_bank);
    end
  end
`endif

`ifdef CHECK_BAND_HOLD
  // Pick the oldest entry that is a skip, or passes the band hold and finds its bank free
  reg [ENTRIES-1:0] eligible;
  reg [ENTRIES-1:0] expected_pick;
  reg [11:0]        picked_banks;

  always @(*) begin
    for (index = 0; index < ENTRIES; index = index + 1)
      eligible[index] = valid[index] && (skip[index] || (passes_hold[index] && !bank_read[index]));
    picked_banks = 12'd0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      expected_pick[index] = eligible[index];
      for (other = 0; other < ENTRIES; other = other + 1)
        if (other != index && eligible[other] && older[other * ENTRIES + index])
          expected_pick[index] = 1'b0;
      if (pick[index] && !skip[index])
        picked_banks = picked_banks | bank[12*index +: 12];
    end
  end

  always @(*) begin
    if (active) begin
      claim_mark: assert (read_mark == mark_now);
      claim_pick: assert (pick == expected_pick);
      claim_write_banks: assert (write_enable == picked_banks);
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

  // Words of the read band that the reads have passed, before and with this cycle's read
  wire word_in_read_half = word_half == read_band[0];
  wire word_passed = word_in_read_half
                     && (word_row < mark || (word_row == mark && word_bank < mark_bank));
  wire word_passed_now = word_in_read_half
                         && (word_row < mark_now
                             || (word_row == mark_now && word_bank < (|read_banks ? after_bank : mark_bank)));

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

  // Write each word once in a band, no more than two bands ahead and never for a band
  // already left. A part is read only once it is complete, and the reads of a band take
  // every stored word, so the reads never pass a stored word unread or a word whose write
  // is queued, and no write arrives for a word that they have passed (interface, Band store,
  // Requests and Where requests meet).
  reg read_band_queued;

  always @(*) begin
    read_band_queued = 1'b0;
    for (index = 0; index < ENTRIES; index = index + 1)
      if (to_word[index] && distance[index] == 2'd0)
        read_band_queued = 1'b1;
  end

  always @(*) begin
    if (active) begin
      assume (!(arrival_to_word && claimed[arrival_band]));
      if (arrival && !arrival_skip)
        assume (arrival_band - read_band != 2'd3);
      assume (!(arrival_to_word && arrival_band == read_band && word_passed_now));
      assume (!(word_read && read_band_queued));
      if (word_passed_now && !word_passed)
        assume (!read_band_queued && !(stored && stored_band == read_band && !word_read));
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

  // Show a word written two bands ahead once its read band's copy is read, and a write two
  // bands ahead that waits at the mark and goes before the seam
  reg word_read_before = 1'b0;
  reg mark_held = 1'b0;
  wire oldest_at_mark = |(first & ~skip & two_ahead & ~passes_hold);

  always @(posedge clk) begin
    if (core_reset || seam_now) begin
      word_read_before <= 1'b0;
      mark_held <= 1'b0;
    end else begin
      if (word_read && stored && stored_band == read_band)
        word_read_before <= 1'b1;
      if (oldest_at_mark)
        mark_held <= 1'b1;
    end
  end

  always @(*) begin
    if (active) begin
      cover (word_written && word_read_before && picked_band - read_band == 2'd2);
      cover (mark_held && |(pick & ~skip & two_ahead) && |read_banks);
    end
  end

  // Never write over a stored word that is unread. A word of the read band stays ahead of
  // the reads until it is read, and a word of the band two ahead lies below the mark.
  always @(*) begin
    if (active) begin
      claim_no_overwrite: assert (!(word_written && stored));
      claim_one_write: assert (one_per_band);
      assert (mark_bank < 3'd6 && mark <= 8'd240);
      assert (!stored || stored_band - read_band != 2'd3);
      assert (!stored || stored_band != read_band || !word_passed);
      assert (!stored || stored_band - read_band != 2'd2 || word_row < mark);
      assert (!read_band_queued || !word_passed);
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
  wire       cursor_pair = u_stripe.u_replay_sequencer.cursor_pair;
  wire [9:0] cursor_words = u_stripe.u_replay_sequencer.cursor_words;
  wire [19:0] queue_words = u_stripe.u_replay_sequencer.queue_words;

  always @(*) begin
    if (active)
      cover (wait_count == 5'd2);
  end

  always @(*) begin
    if (active) begin
      claim_bound: assert (wait_count <= 5'd2);
      assert (wait_count == 5'd0 || |(first & ~skip & passes_hold));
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
