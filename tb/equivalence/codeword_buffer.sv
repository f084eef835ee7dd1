// Codeword buffer read and write check
module codeword_buffer (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        rx_valid,
  input  wire        rx_start,
  input  wire [63:0] rx_data,
  input  wire        out_ready
);

  wire        out_valid;
  wire        out_first;
  wire        out_bad;
  wire [63:0] out_data;
  wire        overrun;
  wire        corrected;
  wire [3:0]  corrected_count;
  wire        uncorrectable;

  rs_decoder u_decoder (
    .clk             (clk),
    .core_reset      (core_reset),
    .rx_valid        (rx_valid),
    .rx_start        (rx_start),
    .rx_data         (rx_data),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_bad         (out_bad),
    .out_data        (out_data),
    .out_ready       (out_ready),
    .overrun         (overrun),
    .corrected       (corrected),
    .corrected_count (corrected_count),
    .uncorrectable   (uncorrectable)
  );

  // Events in the queue, and those that are not bad
  function automatic bit queued(input int entry);
    logic [2:0] offset;
    offset = 3'(entry) - u_decoder.event_read;
    return {1'b0, offset} < u_decoder.event_count;
  endfunction

  function automatic bit good_event(input int entry);
    return queued(entry) && !u_decoder.event_bad[entry];
  endfunction

  function automatic bit slot_claimed(input bit slot);
    for (int entry = 0; entry < 8; entry++)
      if (good_event(entry) && u_decoder.event_slot[entry] == slot)
        return 1'b1;
    return 1'b0;
  endfunction

  // A decoded block that was written whole has its slot to itself
  function automatic bit slot_free(input bit slot);
    return !u_decoder.pending[slot] && !slot_claimed(slot)
           && !(u_decoder.read_active && u_decoder.read_slot == slot);
  endfunction

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started)
      assume (core_reset);
    if (started && !core_reset) begin
      // Event queue
      // Event queue: a bad event joins a bad one at the tail, so at most five are queued
      assert (u_decoder.event_count <= 4'd5);
      assert (3'(u_decoder.event_write - u_decoder.event_read) == u_decoder.event_count[2:0]);
      if (u_decoder.event_count != 4'd0)
        assert (u_decoder.tail_bad == u_decoder.event_bad[3'(u_decoder.event_write - 3'd1)]);
      for (int entry = 0; entry < 8; entry++)
        if (queued(entry) && queued((entry + 1) % 8) && 3'(entry + 1) != u_decoder.event_read)
          assert (!(u_decoder.event_bad[entry] && u_decoder.event_bad[(entry + 1) % 8]));

      // A block waiting to be read, or being read, keeps its slot pending, and owns it alone
      for (int entry = 0; entry < 8; entry++) begin
        if (good_event(entry)) begin
          assert (u_decoder.pending[u_decoder.event_slot[entry]]);
          assert (!(u_decoder.read_active && u_decoder.read_slot == u_decoder.event_slot[entry]));
          for (int other = entry + 1; other < 8; other++)
            if (good_event(other))
              assert (u_decoder.event_slot[other] != u_decoder.event_slot[entry]);
        end
      end
      if (u_decoder.read_active) begin
        assert (u_decoder.pending[u_decoder.read_slot]);
        assert (u_decoder.read_index != 5'd0 && u_decoder.read_index <= 5'd29);
      end

      // Blocks being decoded
      if (u_decoder.decode1_valid && !u_decoder.decode1_lost)
        assert (slot_free(u_decoder.decode1_slot));
      if (u_decoder.decode2_valid && !u_decoder.decode2_lost)
        assert (slot_free(u_decoder.decode2_slot));
      if (u_decoder.decode3_valid && !u_decoder.decode3_lost)
        assert (slot_free(u_decoder.decode3_slot));

      // A block being written stays behind the read of its slot, or has the slot to itself
      if (u_decoder.in_block && !u_decoder.block_lost && u_decoder.word_index != 5'd0) begin
        if (u_decoder.word_index > 5'd29)
          assert (slot_free(u_decoder.write_slot));
        else
          assert (!u_decoder.pending[u_decoder.write_slot]
                  || (u_decoder.read_active && u_decoder.read_slot == u_decoder.write_slot
                      && u_decoder.word_index <= u_decoder.read_index));
      end

      // The property: no word is written and read in one cycle
      assert (!(u_decoder.buffer_write && u_decoder.read_issue
                && {u_decoder.write_slot, u_decoder.index} == {u_decoder.issue_slot, u_decoder.issue_index}));
    end
  end

endmodule
