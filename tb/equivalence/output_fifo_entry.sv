// Output FIFO entry check
module output_fifo_entry #(
  parameter int ENTRY = 9,
  parameter bit MITER = 1
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             in_valid,
  input  wire             in_seam,
  input  wire [10:0]      in_address,
  input  wire [9:0]       in_words,
  input  wire [12*64-1:0] read_data,
  input  wire             grant_valid,
  input  wire [9:0]       grant_words
);

  localparam int DEPTH = 24;

  wire [1:0]  read_band;
  wire        credit;
  wire [11:0] read_enable;
  wire [7:0]  read_row;
  wire [7:0]  read_row_next;
  wire [5:0]  read_on_next_row;
  wire        data_valid;
  wire        data_pair;
  wire [11:0] data_first;
  wire [11:0] data_second;
  wire        word_sent;
  wire        out_valid;
  wire [95:0] out_data;

  replay_sequencer #(
    .OUT_FIFO_DEPTH (DEPTH)
  ) u_sequencer (
    .clk              (clk),
    .reset            (reset),
    .in_valid         (in_valid),
    .in_seam          (in_seam),
    .in_address       (in_address),
    .in_words         (in_words),
    .word_sent        (word_sent),
    .read_band        (read_band),
    .credit           (credit),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_row_next    (read_row_next),
    .read_on_next_row (read_on_next_row),
    .data_valid       (data_valid),
    .data_pair        (data_pair),
    .data_first       (data_first),
    .data_second      (data_second)
  );

  output_fifo #(
    .OUT_FIFO_DEPTH (DEPTH)
  ) u_fifo (
    .clk         (clk),
    .reset       (reset),
    .read_data   (read_data),
    .data_valid  (data_valid),
    .data_pair   (data_pair),
    .data_first  (data_first),
    .data_second (data_second),
    .grant_valid (grant_valid),
    .grant_words (grant_words),
    .word_sent   (word_sent),
    .out_valid   (out_valid),
    .out_data    (out_data)
  );

  // Track the packer word's half of a pair, and the parities of words packed, sent and bypassed
  reg pack_first = 1'b0;
  reg packed_odd = 1'b0;
  reg sent_odd = 1'b0;
  reg bypass_odd = 1'b0;
  reg carry_live = 1'b0;

  always @(posedge clk) begin
    if (data_valid)
      pack_first <= data_pair;
  end

  always @(posedge clk) begin
    if (reset) begin
      packed_odd <= 1'b0;
      sent_odd <= 1'b0;
      bypass_odd <= 1'b0;
      carry_live <= 1'b0;
    end else begin
      if (u_fifo.pack_valid)
        packed_odd <= !packed_odd;
      if (word_sent)
        sent_odd <= !sent_odd;
      if (u_fifo.bypass)
        bypass_odd <= !bypass_odd;
      if (data_valid)
        carry_live <= data_pair;
    end
  end

  function automatic [4:0] index_of(input [DEPTH-1:0] select);
    index_of = 5'd0;
    for (int i = 0; i < DEPTH; i++)
      if (select[i])
        index_of = 5'(i);
  endfunction

  function automatic bit one_hot(input [DEPTH-1:0] select);
    return select != '0 && (select & (select - 1'b1)) == '0;
  endfunction

  function automatic bit live(input int entry, input [4:0] head, input [4:0] level);
    int offset;
    offset = entry >= head ? entry - head : entry + DEPTH - head;
    return offset < level;
  endfunction

  wire [4:0] write_index = index_of(u_fifo.write_select);
  wire [4:0] read_index = index_of(u_fifo.read_select);
  wire [5:0] index_sum = {1'b0, read_index} + {1'b0, u_fifo.level};
  wire       read_stage = |u_sequencer.read_enable;
  wire       next_pair = u_sequencer.cursor_valid ? u_sequencer.cursor_pair : 1'b1;

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // Stripe inputs as the top drives them: whole groups, and grants of whole parts
  always @(*) begin
    if (!started)
      assume (reset);
    if (in_valid && !in_seam)
      assume (in_words != 10'd0 && in_words % 10'd3 == 10'd0);
    if (grant_valid)
      assume (!grant_words[0]);
  end

  // Invariants of the read path
  always @(*) begin
    if (started && !reset) begin
      assert (one_hot(u_fifo.write_select) && one_hot(u_fifo.read_select));
      assert (u_fifo.level <= 5'(DEPTH));
      assert (write_index == (index_sum >= 6'(DEPTH) ? index_sum - 6'(DEPTH) : index_sum));
      assert ({1'b0, u_sequencer.room} + read_stage + u_sequencer.data_valid + u_fifo.pack_valid
              + u_fifo.level == 6'(DEPTH));
      assert (!u_sequencer.queue_valid[1] || u_sequencer.queue_valid[0]);
      if (u_sequencer.cursor_valid) begin
        assert (u_sequencer.cursor_bank < 3'd6);
        if (u_sequencer.cursor_pair)
          assert (u_sequencer.cursor_words % 10'd3 == 10'd0 && u_sequencer.cursor_words != 10'd0);
        else
          assert (u_sequencer.cursor_words % 10'd3 == 10'd1);
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (u_sequencer.queue_valid[slot]) begin
          assert (u_sequencer.queue_bank[3*slot +: 3] < 3'd6);
          if (!u_sequencer.queue_seam[slot])
            assert (u_sequencer.queue_words[10*slot +: 10] % 10'd3 == 10'd0
                    && u_sequencer.queue_words[10*slot +: 10] != 10'd0);
        end
      end

      // Pixel words alternate first and second of a pair through every stage
      if (u_fifo.pack_valid)
        assert (pack_first == !packed_odd);
      if (u_sequencer.data_valid)
        assert (u_sequencer.data_pair == !(packed_odd ^ u_fifo.pack_valid));
      if (read_stage)
        assert (u_sequencer.issued_pair == !(packed_odd ^ u_fifo.pack_valid ^ u_sequencer.data_valid));
      assert (next_pair == !(packed_odd ^ u_fifo.pack_valid ^ u_sequencer.data_valid ^ read_stage));

      // Grants are even and bypasses come in pairs, so pops are even whenever the grant runs out
      assert (u_fifo.granted[0] == sent_odd);
      assert (packed_odd == (sent_odd ^ u_fifo.level[0]));
      assert (read_index[0] == (sent_odd ^ bypass_odd));
      if (bypass_odd)
        assert (u_fifo.level == 5'd0 && u_fifo.granted != 10'd0 && packed_odd);

      // A full FIFO that sends nothing never has its head in the entry
      assert (!(u_fifo.level == 5'(DEPTH) && u_fifo.write_select[ENTRY] && !u_fifo.pop));
    end
  end

  // The mutant, which also writes the entry whenever it is the write pointer
  generate
    if (MITER) begin : g_miter
      wire        word_sent_mutant;
      wire        out_valid_mutant;
      wire [95:0] out_data_mutant;

      output_fifo_mutant #(
        .OUT_FIFO_DEPTH (DEPTH)
      ) u_mutant (
        .clk         (clk),
        .reset       (reset),
        .read_data   (read_data),
        .data_valid  (data_valid),
        .data_pair   (data_pair),
        .data_first  (data_first),
        .data_second (data_second),
        .grant_valid (grant_valid),
        .grant_words (grant_words),
        .word_sent   (word_sent_mutant),
        .out_valid   (out_valid_mutant),
        .out_data    (out_data_mutant)
      );

      always @(*) begin
        if (started && !reset) begin
          assert (u_mutant.level == u_fifo.level && u_mutant.write_select == u_fifo.write_select
                  && u_mutant.read_select == u_fifo.read_select && u_mutant.granted == u_fifo.granted
                  && u_mutant.pack_valid == u_fifo.pack_valid);
          if (carry_live)
            assert (u_mutant.carry_half == u_fifo.carry_half);
          if (u_fifo.pack_valid)
            assert (u_mutant.pack_data == u_fifo.pack_data);
          for (int entry = 0; entry < DEPTH; entry++)
            if (live(entry, read_index, u_fifo.level))
              assert (u_mutant.fifo_data[96*entry +: 96] == u_fifo.fifo_data[96*entry +: 96]);

          // Ports
          assert (word_sent_mutant == word_sent && out_valid_mutant == out_valid);
          if (out_valid)
            assert (out_data_mutant == out_data);
        end
      end
    end
  endgenerate

endmodule
