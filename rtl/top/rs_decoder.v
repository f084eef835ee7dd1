// Reed-Solomon decoder and codeword buffer
module rs_decoder (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        rx_valid,
  input  wire        rx_start,
  input  wire [63:0] rx_data,
  output wire        out_valid,
  output wire        out_first,
  output wire        out_bad,
  output wire [63:0] out_data,
  input  wire        out_ready,
  output reg         overrun,
  output reg         corrected,
  output reg  [3:0]  corrected_count,
  output reg         uncorrectable
);

  localparam [7:0] FIELD_TAIL = 8'h1d;
  localparam [4:0] LAST_DATA_WORD = 5'd29;
  localparam [4:0] LAST_WORD = 5'd31;

  // Block tracking
  reg        in_block;
  reg  [4:0] word_index;
  reg        write_slot;
  reg        block_lost;

  // Read-out state
  reg  [1:0] pending;
  reg        read_active;
  reg        read_slot;
  reg  [4:0] read_index;

  // Classify the incoming word
  wire       block_word = rx_valid && (rx_start || in_block);
  wire [4:0] index = rx_start ? 5'd0 : word_index;
  wire       data_word = (index <= LAST_DATA_WORD);
  wire       lost_before = !rx_start && block_lost;
  wire       reading_slot = read_active && (read_slot == write_slot);
  wire       unread = pending[write_slot] && (!reading_slot || (index >= read_index));
  wire       refused = block_word && data_word && unread;
  wire       buffer_write = block_word && data_word && !unread && !lost_before;
  wire       block_end = block_word && (index == LAST_WORD);
  wire       block_cut = rx_valid && rx_start && in_block;

  // Follow the block in progress
  always @(posedge clk) begin
    if (core_reset) begin
      in_block <= 1'b0;
      word_index <= 5'd0;
      write_slot <= 1'b0;
      block_lost <= 1'b0;
    end else if (block_word) begin
      in_block <= !block_end;
      word_index <= index + 5'd1;
      block_lost <= lost_before || refused;
      if (block_end && !block_lost)
        write_slot <= !write_slot;
    end
  end

  // Accumulate syndromes by Horner's rule
  reg  [63:0] syndrome0;
  reg  [63:0] syndrome1;
  wire [63:0] base0 = rx_start ? 64'd0 : syndrome0;
  wire [63:0] base1 = rx_start ? 64'd0 : syndrome1;
  wire [63:0] scaled1;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_scale
      wire [7:0] value = base1[8*lane +: 8];
      assign scaled1[8*lane +: 8] = {value[6:0], 1'b0} ^ (value[7] ? FIELD_TAIL : 8'h00);
    end
  endgenerate

  always @(posedge clk) begin
    if (block_word) begin
      syndrome0 <= base0 ^ rx_data;
      syndrome1 <= scaled1 ^ rx_data;
    end
  end

  // Codeword buffer with the slot in the top address bit
  wire        read_issue;
  wire        issue_slot;
  wire [4:0]  issue_index;
  wire [63:0] read_data;

  regfile_64x64 u_buffer (
    .clk           (clk),
    .write         (buffer_write),
    .write_address ({write_slot, index}),
    .write_data    (rx_data),
    .read          (read_issue),
    .read_address  ({issue_slot, issue_index}),
    .read_data     (read_data)
  );

  // Register block events
  reg decode1_valid;
  reg decode1_lost;
  reg decode1_slot;

  always @(posedge clk) begin
    if (core_reset)
      decode1_valid <= 1'b0;
    else
      decode1_valid <= block_end || block_cut;
  end

  always @(posedge clk) begin
    if (block_end || block_cut) begin
      decode1_lost <= block_cut || block_lost;
      decode1_slot <= write_slot;
    end
  end

  // Look up logarithms, lanes 0 to 3 first and 4 to 7 a cycle later. Only
  // block ends are decoded and they are 32 words apart, so the tables are
  // never wanted by two events at once.
  reg         decode2_valid;
  reg         decode2_lost;
  reg         decode2_slot;
  reg  [31:0] hold0;
  reg  [31:0] hold1;
  wire        decode_low = decode1_valid && !decode1_lost;
  wire        decode_high = decode2_valid && !decode2_lost;
  wire [31:0] table_in0 = decode_high ? hold0 : syndrome0[31:0];
  wire [31:0] table_in1 = decode_high ? hold1 : syndrome1[31:0];
  wire [31:0] table_out0;
  wire [31:0] table_out1;
  reg  [31:0] log0;
  reg  [31:0] log1;
  reg  [3:0]  zero0;
  reg  [3:0]  zero1;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_table
      gf_log u_log0 (
        .value     (table_in0[8*lane +: 8]),
        .logarithm (table_out0[8*lane +: 8])
      );
      gf_log u_log1 (
        .value     (table_in1[8*lane +: 8]),
        .logarithm (table_out1[8*lane +: 8])
      );

      always @(posedge clk) begin
        if (decode_low || decode_high) begin
          zero0[lane] <= (table_in0[8*lane +: 8] == 8'd0);
          zero1[lane] <= (table_in1[8*lane +: 8] == 8'd0);
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (decode_low || decode_high) begin
      log0 <= table_out0;
      log1 <= table_out1;
    end
  end

  always @(posedge clk) begin
    if (decode_low) begin
      hold0 <= syndrome0[63:32];
      hold1 <= syndrome1[63:32];
    end
  end

  always @(posedge clk) begin
    if (core_reset)
      decode2_valid <= 1'b0;
    else
      decode2_valid <= decode1_valid;
  end

  always @(posedge clk) begin
    if (decode1_valid) begin
      decode2_lost <= decode1_lost;
      decode2_slot <= decode1_slot;
    end
  end

  // Store the magnitudes of the slot
  reg [63:0] magnitude_slot0;
  reg [63:0] magnitude_slot1;

  always @(posedge clk) begin
    if (decode_low && !decode1_slot)
      magnitude_slot0 <= syndrome0;
    if (decode_low && decode1_slot)
      magnitude_slot1 <= syndrome0;
  end

  // Locate errors in four lanes by L = log(S1) - log(S0) mod 255. For a
  // negative difference d, L = d + 255, and L <= 31 is tested on the low byte
  // of d directly to keep a second carry chain off the decision.
  wire [3:0]  locate_fix;
  wire [3:0]  locate_bad;
  wire [19:0] locate_position;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_locate
      wire [8:0] difference = {1'b0, log1[8*lane +: 8]} - {1'b0, log0[8*lane +: 8]};
      wire       close = (difference[7:5] == 3'b000);
      wire       near = difference[8] ? (close || (difference[7:0] == 8'd32)) : close;
      wire [4:0] distance = difference[8] ? (difference[4:0] - 5'd1) : difference[4:0];
      wire       both_set = !zero0[lane] && !zero1[lane];
      assign locate_fix[lane] = both_set && near;
      assign locate_bad[lane] = (zero0[lane] != zero1[lane]) || (both_set && !near);
      assign locate_position[5*lane +: 5] = ~distance;
    end
  endgenerate

  // Store lane results of the slot
  reg        decode3_valid;
  reg        decode3_lost;
  reg        decode3_slot;
  reg        decode3_bad_low;
  reg  [3:0] decode3_fix_low;
  reg  [7:0] fix_slot0;
  reg  [7:0] fix_slot1;
  reg [39:0] position_slot0;
  reg [39:0] position_slot1;
  wire       locate_high = decode3_valid && !decode3_lost;

  always @(posedge clk) begin
    if (decode_high && !decode2_slot) begin
      fix_slot0[3:0] <= locate_fix;
      position_slot0[19:0] <= locate_position;
    end
    if (decode_high && decode2_slot) begin
      fix_slot1[3:0] <= locate_fix;
      position_slot1[19:0] <= locate_position;
    end
    if (locate_high && !decode3_slot) begin
      fix_slot0[7:4] <= locate_fix;
      position_slot0[39:20] <= locate_position;
    end
    if (locate_high && decode3_slot) begin
      fix_slot1[7:4] <= locate_fix;
      position_slot1[39:20] <= locate_position;
    end
  end

  always @(posedge clk) begin
    if (core_reset)
      decode3_valid <= 1'b0;
    else
      decode3_valid <= decode2_valid;
  end

  always @(posedge clk) begin
    if (decode2_valid) begin
      decode3_lost <= decode2_lost;
      decode3_slot <= decode2_slot;
      decode3_bad_low <= |locate_bad;
      decode3_fix_low <= locate_fix;
    end
  end

  // Decide the block
  wire block_bad = decode3_lost || decode3_bad_low || (|locate_bad);

  // Queue block events in order. A bad block right behind another bad block
  // adds nothing downstream, so it shares that entry and the queue never
  // holds more than five. Both outcomes are prepared from registers and the
  // late block decision only selects between them.
  reg  [7:0] event_bad;
  reg  [7:0] event_slot;
  reg  [2:0] event_write;
  reg  [2:0] event_read;
  reg  [3:0] event_count;
  reg        tail_bad;
  wire       head_bad = event_bad[event_read];
  wire       head_slot = event_slot[event_read];
  wire       event_ready = (event_count != 4'd0);
  wire       push_good = decode3_valid;
  wire       push_bad = decode3_valid && !(event_ready && tail_bad);
  wire       event_pop;
  wire [2:0] write_good = event_write + {2'd0, push_good};
  wire [2:0] write_bad = event_write + {2'd0, push_bad};
  wire [3:0] count_good = event_count + {3'd0, push_good} - {3'd0, event_pop};
  wire [3:0] count_bad = event_count + {3'd0, push_bad} - {3'd0, event_pop};

  always @(posedge clk) begin
    if (decode3_valid) begin
      event_bad[event_write] <= block_bad;
      event_slot[event_write] <= decode3_slot;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      event_write <= 3'd0;
      event_read <= 3'd0;
      event_count <= 4'd0;
      tail_bad <= 1'b0;
    end else begin
      event_write <= block_bad ? write_bad : write_good;
      event_count <= block_bad ? count_bad : count_good;
      if (decode3_valid)
        tail_bad <= block_bad;
      if (event_pop)
        event_read <= event_read + 3'd1;
    end
  end

  // Issue reads while the output queue has room for words in flight
  reg        inflight;
  reg        inflight_first;
  reg        inflight_bad;
  reg  [1:0] out_count;
  wire       room = (out_count < 2'd2) || ((out_count == 2'd2) && !inflight);
  wire       start_block = !read_active && event_ready && room && !head_bad;
  wire       send_marker = !read_active && event_ready && room && head_bad;
  wire       next_read = read_active && room;
  wire       last_read = next_read && (read_index == LAST_DATA_WORD);

  assign event_pop = start_block || send_marker;
  assign read_issue = next_read || start_block;
  assign issue_slot = read_active ? read_slot : head_slot;
  assign issue_index = read_active ? read_index : 5'd0;

  always @(posedge clk) begin
    if (core_reset) begin
      read_active <= 1'b0;
      read_slot <= 1'b0;
      read_index <= 5'd0;
    end else if (start_block) begin
      read_active <= 1'b1;
      read_slot <= head_slot;
      read_index <= 5'd1;
    end else if (next_read) begin
      read_index <= read_index + 5'd1;
      if (last_read)
        read_active <= 1'b0;
    end
  end

  // Mark slots that hold a block still to be read
  always @(posedge clk) begin
    if (core_reset) begin
      pending <= 2'b00;
    end else begin
      if (last_read)
        pending[read_slot] <= 1'b0;
      if (decode3_valid && !block_bad)
        pending[decode3_slot] <= 1'b1;
    end
  end

  // Build the correction for the word being read
  wire [7:0]  issue_fix = issue_slot ? fix_slot1 : fix_slot0;
  wire [39:0] issue_position = issue_slot ? position_slot1 : position_slot0;
  wire [63:0] issue_magnitude = issue_slot ? magnitude_slot1 : magnitude_slot0;
  wire [63:0] correction_next;
  reg  [63:0] correction;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_correct
      wire hit = issue_fix[lane] && (issue_position[5*lane +: 5] == issue_index);
      assign correction_next[8*lane +: 8] = hit ? issue_magnitude[8*lane +: 8] : 8'h00;
    end
  endgenerate

  always @(posedge clk) begin
    if (read_issue)
      correction <= correction_next;
  end

  always @(posedge clk) begin
    if (core_reset)
      inflight <= 1'b0;
    else
      inflight <= read_issue || send_marker;
  end

  always @(posedge clk) begin
    if (read_issue || send_marker) begin
      inflight_first <= read_issue && (issue_index == 5'd0);
      inflight_bad <= send_marker;
    end
  end

  // Output queue of three words
  reg  [63:0] entry_data0;
  reg  [63:0] entry_data1;
  reg  [63:0] entry_data2;
  reg  [2:0]  entry_first;
  reg  [2:0]  entry_bad;
  reg  [1:0]  out_write;
  reg  [1:0]  out_read;
  wire [63:0] fixed_data = read_data ^ correction;
  wire        out_pop = out_valid && out_ready;
  wire [1:0]  write_next = (out_write == 2'd2) ? 2'd0 : out_write + 2'd1;
  wire [1:0]  read_next = (out_read == 2'd2) ? 2'd0 : out_read + 2'd1;

  always @(posedge clk) begin
    if (inflight && (out_write == 2'd0))
      entry_data0 <= fixed_data;
    if (inflight && (out_write == 2'd1))
      entry_data1 <= fixed_data;
    if (inflight && (out_write == 2'd2))
      entry_data2 <= fixed_data;
    if (inflight) begin
      entry_first[out_write] <= inflight_first;
      entry_bad[out_write] <= inflight_bad;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      out_write <= 2'd0;
      out_read <= 2'd0;
      out_count <= 2'd0;
    end else begin
      if (inflight)
        out_write <= write_next;
      if (out_pop)
        out_read <= read_next;
      out_count <= out_count + {1'b0, inflight} - {1'b0, out_pop};
    end
  end

  assign out_valid = (out_count != 2'd0);
  assign out_first = entry_first[out_read];
  assign out_bad = entry_bad[out_read];
  assign out_data = (out_read == 2'd0) ? entry_data0 : ((out_read == 2'd1) ? entry_data1 : entry_data2);

  // Count results a cycle after the decision
  reg       tally_valid;
  reg       tally_bad;
  reg [7:0] tally_fix;

  always @(posedge clk) begin
    if (core_reset)
      tally_valid <= 1'b0;
    else
      tally_valid <= decode3_valid;
  end

  always @(posedge clk) begin
    if (decode3_valid) begin
      tally_bad <= block_bad;
      tally_fix <= {locate_fix, decode3_fix_low};
    end
  end

  wire [3:0] fix_total = {3'd0, tally_fix[0]} + {3'd0, tally_fix[1]} + {3'd0, tally_fix[2]} + {3'd0, tally_fix[3]}
                       + {3'd0, tally_fix[4]} + {3'd0, tally_fix[5]} + {3'd0, tally_fix[6]} + {3'd0, tally_fix[7]};

  always @(posedge clk) begin
    if (core_reset) begin
      overrun <= 1'b0;
      corrected <= 1'b0;
      corrected_count <= 4'd0;
      uncorrectable <= 1'b0;
    end else begin
      overrun <= refused;
      corrected <= tally_valid && !tally_bad && (tally_fix != 8'd0);
      corrected_count <= (tally_valid && !tally_bad) ? fix_total : 4'd0;
      uncorrectable <= tally_valid && tally_bad;
    end
  end

endmodule
