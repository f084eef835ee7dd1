// Frame parser and descriptor lists
module parser (
  input  wire        clk,
  input  wire        core_reset,

  // descrambled words
  input  wire        in_valid,
  input  wire        in_first,
  input  wire        in_bad,
  input  wire [63:0] in_data,
  output wire        in_ready,

  // tagged words to the dispatcher
  output reg         out_valid,
  output reg         out_skip,
  output reg         out_last,
  output reg  [1:0]  out_stripe,
  output reg  [1:0]  out_band,
  output reg  [10:0] out_addr,
  output reg  [63:0] out_data,
  input  wire        out_ready,
  input  wire        dispatch_held,

  // descriptor read port of the timing generator
  input  wire        desc_read,
  input  wire        desc_read_select,
  input  wire [6:0]  desc_read_address,
  output wire [63:0] desc_read_data,

  // list hand-over
  output reg         list_ready,
  output reg         list_select,
  output reg  [7:0]  list_count,
  input  wire        list_free,
  input  wire        list_free_select,

  // frame abort
  /* verilator lint_off SYMRSVDWORD */
  output reg         abort,
  /* verilator lint_on SYMRSVDWORD */
  output reg         abort_select,
  output reg  [10:0] abort_lines,
  output reg  [3:0]  abort_parts,
  output reg         abort_open,

  // status counts
  output reg         link_stall,
  output reg         descriptor_error,
  output reg         frame_dropped
);

  localparam [2:0] HUNT = 3'd0;
  localparam [2:0] MARKER = 3'd1;
  localparam [2:0] HEADER = 3'd2;
  localparam [2:0] DESCRIPTOR = 3'd3;
  localparam [2:0] PIXEL = 3'd4;

  localparam [1:0] FREE = 2'd0;
  localparam [1:0] FILL = 2'd1;
  localparam [1:0] WAIT = 2'd2;
  localparam [1:0] OWNED = 2'd3;

  localparam [63:0] FRAME_MARKER = 64'hB5E1_7D3C_9A0F_4C21;
  localparam [10:0] LAST_LINE = 11'd1079;
  localparam [9:0]  LAST_GROUP = 10'd959;
  localparam [7:0]  MOST_DESCRIPTORS = 8'd128;
  localparam [7:0]  EARLY_DESCRIPTORS = 8'd3;

  reg  [2:0]  state;
  reg  [1:0]  list_state0;
  reg  [1:0]  list_state1;
  reg         frame_list;
  reg  [7:0]  frame_count;
  reg  [6:0]  last_index;
  reg  [6:0]  descriptor_index;
  reg  [10:0] previous_last_line;

  // Take words while the stages behind move, unless a pixel word has no descriptor yet
  reg         current_valid;
  wire        advance = !out_valid || out_ready;
  wire        good = in_valid && !in_bad;
  wire        pixel_word = good && (state == PIXEL);
  wire        descriptor_wait = pixel_word && !current_valid;
  wire        take = in_valid && advance && !descriptor_wait;
  wire        take_good = take && !in_bad;
  wire        take_bad = take && in_bad;

  assign in_ready = advance && !descriptor_wait;

  // Find the marker and a free list
  wire free0 = (list_state0 == FREE);
  wire free1 = (list_state1 == FREE);
  wire marker_seen = take_good && (state == MARKER) && !in_first && (in_data == FRAME_MARKER);
  wire frame_begin = marker_seen && (free0 || free1);
  wire list_busy = marker_seen && !free0 && !free1;
  wire new_list = !free0;

  // Check the header
  wire [7:0] header_value = in_data[7:0];
  wire       header_wrong = (header_value == 8'd0) || (header_value > MOST_DESCRIPTORS);
  wire       header_taken = take_good && (state == HEADER);

  // Check the descriptor
  wire [10:0] field_first_line = in_data[10:0];
  wire [10:0] field_last_line = in_data[21:11];
  wire [9:0]  field_first_group = in_data[41:32];
  wire [9:0]  field_last_group = in_data[51:42];
  wire        lines_wrong = (field_first_line > field_last_line) || (field_last_line > LAST_LINE);
  wire        groups_wrong = (field_first_group > field_last_group) || (field_last_group > LAST_GROUP);
  wire        order_wrong = (descriptor_index != 7'd0) && (field_first_line <= previous_last_line);
  wire        descriptor_wrong = lines_wrong || groups_wrong || order_wrong;
  wire        descriptor_taken = take_good && (state == DESCRIPTOR);
  wire        descriptor_last = (descriptor_index == last_index);
  wire        list_complete = descriptor_taken && !descriptor_wrong && descriptor_last;

  // Collect frame errors
  wire header_bad = header_taken && header_wrong;
  wire descriptor_bad = descriptor_taken && descriptor_wrong;
  wire in_frame = (state == HEADER) || (state == DESCRIPTOR) || (state == PIXEL);
  wire frame_lost = take_bad && in_frame;
  wire pixel_abort = take_bad && (state == PIXEL);
  wire list_discard = (frame_lost && (state != PIXEL)) || header_bad || descriptor_bad;
  wire frame_stop = list_discard || pixel_abort;

  // Walk position
  reg  [10:0] current_last_line;
  reg  [9:0]  current_first_group;
  reg  [9:0]  current_last_group;
  reg  [1:0]  current_first_stripe;
  reg  [6:0]  walk_index;
  reg  [10:0] line;
  reg  [9:0]  group;
  reg  [1:0]  group_word;
  reg  [1:0]  stripe;
  reg  [9:0]  offset;
  reg         line_start;
  reg         first_line_pending;
  reg  [10:0] lines_done;
  reg  [3:0]  line_parts;
  reg         part_open;

  wire [9:0] stripe_end = (stripe == 2'd0) ? 10'd239 : ((stripe == 2'd1) ? 10'd479 : ((stripe == 2'd2) ? 10'd719 : 10'd959));
  wire       walk = take_good && (state == PIXEL);
  wire       group_last = (group == current_last_group);
  wire       triple_end = (group_word == 2'd2);
  wire       part_end = triple_end && (group_last || (group == stripe_end));
  wire       line_end = triple_end && group_last;
  wire       descriptor_end = line_end && (line == current_last_line);
  wire       descriptor_done = walk && descriptor_end;
  wire       frame_end = descriptor_done && (walk_index == last_index);

  // Step through the frame
  always @(posedge clk) begin
    if (core_reset) begin
      state <= HUNT;
    end else if (take) begin
      case (state)
        HUNT: begin
          if (good && in_first)
            state <= MARKER;
        end
        MARKER: begin
          if (in_bad)
            state <= HUNT;
          else if (in_first)
            state <= MARKER;
          else if (frame_begin)
            state <= HEADER;
          else
            state <= HUNT;
        end
        HEADER: begin
          if (in_bad || header_wrong)
            state <= HUNT;
          else
            state <= DESCRIPTOR;
        end
        DESCRIPTOR: begin
          if (in_bad || descriptor_wrong)
            state <= HUNT;
          else if (descriptor_last)
            state <= PIXEL;
        end
        PIXEL: begin
          if (in_bad || frame_end)
            state <= HUNT;
        end
        default: begin
          state <= HUNT;
        end
      endcase
    end
  end

  // Keep the frame's list and count
  always @(posedge clk) begin
    if (core_reset) begin
      frame_list <= 1'b0;
      frame_count <= 8'd0;
      last_index <= 7'd0;
      descriptor_index <= 7'd0;
      previous_last_line <= 11'd0;
    end else begin
      if (frame_begin)
        frame_list <= new_list;
      if (header_taken) begin
        frame_count <= header_value;
        last_index <= header_value[6:0] - 7'd1;
        descriptor_index <= 7'd0;
      end
      if (descriptor_taken) begin
        descriptor_index <= descriptor_index + 7'd1;
        previous_last_line <= field_last_line;
      end
    end
  end

  // Pass a complete list once the other list is free of the generator
  wire handover0 = (list_state0 == WAIT) && (list_state1 != OWNED);
  wire handover1 = (list_state1 == WAIT) && (list_state0 != OWNED) && !handover0;

  always @(posedge clk) begin
    if (core_reset) begin
      list_state0 <= FREE;
    end else if (frame_begin && !new_list) begin
      list_state0 <= FILL;
    end else if (frame_list == 1'b0 && list_discard) begin
      list_state0 <= FREE;
    end else if (frame_list == 1'b0 && list_complete) begin
      list_state0 <= WAIT;
    end else if (handover0) begin
      list_state0 <= OWNED;
    end else if (list_free && !list_free_select) begin
      list_state0 <= FREE;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      list_state1 <= FREE;
    end else if (frame_begin && new_list) begin
      list_state1 <= FILL;
    end else if (frame_list == 1'b1 && list_discard) begin
      list_state1 <= FREE;
    end else if (frame_list == 1'b1 && list_complete) begin
      list_state1 <= WAIT;
    end else if (handover1) begin
      list_state1 <= OWNED;
    end else if (list_free && list_free_select) begin
      list_state1 <= FREE;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      list_ready <= 1'b0;
      list_select <= 1'b0;
      list_count <= 8'd0;
    end else begin
      list_ready <= handover0 || handover1;
      if (handover0 || handover1) begin
        list_select <= handover1;
        list_count <= frame_count;
      end
    end
  end

  // Descriptor list SRAMs. The generator's read goes first and the parser's
  // own fetch waits a cycle. A descriptor word held by the stages behind is
  // written again to the same address, which is harmless.
  reg         fetch_pending;
  reg  [7:0]  fetch_index;
  reg  [1:0]  queue_count;
  reg         read_select;
  wire [63:0] list_data0;
  wire [63:0] list_data1;
  wire        write_descriptor = good && (state == DESCRIPTOR);
  wire        fetch_room = ({1'b0, queue_count} + {2'b00, fetch_pending}) < 3'd2;
  wire        fetch_want = (state == PIXEL) && (fetch_index < frame_count) && fetch_room;
  wire        generator_here = desc_read && (desc_read_select == frame_list);
  wire        fetch = fetch_want && !generator_here;
  wire        generator0 = desc_read && !desc_read_select;
  wire        generator1 = desc_read && desc_read_select;
  wire        write0 = write_descriptor && !frame_list && !generator0;
  wire        write1 = write_descriptor && frame_list && !generator1;
  wire        fetch0 = fetch && !frame_list;
  wire        fetch1 = fetch && frame_list;
  wire [6:0]  own_address = (state == DESCRIPTOR) ? descriptor_index : fetch_index[6:0];

  sram_128x64 u_list0 (
    .clk        (clk),
    .enable     (generator0 || write0 || fetch0),
    .write      (write0),
    .address    (generator0 ? desc_read_address : own_address),
    .write_data (in_data),
    .read_data  (list_data0)
  );

  sram_128x64 u_list1 (
    .clk        (clk),
    .enable     (generator1 || write1 || fetch1),
    .write      (write1),
    .address    (generator1 ? desc_read_address : own_address),
    .write_data (in_data),
    .read_data  (list_data1)
  );

  always @(posedge clk) begin
    if (desc_read)
      read_select <= desc_read_select;
  end

  assign desc_read_data = read_select ? list_data1 : list_data0;

  always @(posedge clk) begin
    if (core_reset) begin
      fetch_pending <= 1'b0;
      fetch_index <= 8'd0;
    end else begin
      fetch_pending <= fetch;
      if (header_taken)
        fetch_index <= EARLY_DESCRIPTORS;
      else if (fetch)
        fetch_index <= fetch_index + 8'd1;
    end
  end

  // Queue the next descriptors. The first three come straight from the
  // descriptor words, since the SRAM is busy writing then, and the first of
  // them goes on into the current descriptor at once. The rest are fetched
  // back during the pixel words and always pass through the queue, which
  // keeps the SRAM's output delay away from the arithmetic below.
  reg  [41:0] queue0;
  reg  [41:0] queue1;
  reg         queue_write;
  reg         queue_read;
  wire [41:0] fetched0 = {list_data0[51:32], list_data0[21:0]};
  wire [41:0] fetched1 = {list_data1[51:32], list_data1[21:0]};
  wire [41:0] fetched_entry = frame_list ? fetched1 : fetched0;
  wire [41:0] direct_entry = {field_last_group, field_first_group, field_last_line, field_first_line};
  wire        early = ({1'b0, descriptor_index} < EARLY_DESCRIPTORS);
  wire        direct_push = descriptor_taken && early;
  wire        fetched_push = fetch_pending && (state == PIXEL);
  wire        push = direct_push || fetched_push;
  wire [41:0] push_entry = (state == DESCRIPTOR) ? direct_entry : fetched_entry;
  wire        queue_ready = (queue_count != 2'd0);
  wire [41:0] queue_head = queue_read ? queue1 : queue0;
  wire [41:0] entry = queue_ready ? queue_head : direct_entry;
  wire        load_current = (queue_ready || direct_push) && (!current_valid || descriptor_done);
  wire        pop = load_current && queue_ready;
  wire        to_queue = push && !(load_current && !queue_ready);

  // Choose between loading and walking without the take or the descriptor
  // checks, which arrive late. A frame stop in the same cycle overrides the
  // load, since it clears the queue and the current descriptor.
  wire        entry_near = queue_ready || (good && (state == DESCRIPTOR) && early);
  wire        load_select = entry_near && (!current_valid || descriptor_end);

  always @(posedge clk) begin
    if (core_reset || frame_stop) begin
      queue_count <= 2'd0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      queue_count <= queue_count - {1'b0, pop} + {1'b0, to_queue};
      if (to_queue)
        queue_write <= !queue_write;
      if (pop)
        queue_read <= !queue_read;
    end
  end

  // Write a pushed entry whether or not it stays, to keep pop off this path
  always @(posedge clk) begin
    if (push && !queue_write)
      queue0 <= push_entry;
    if (push && queue_write)
      queue1 <= push_entry;
  end

  // Load the current descriptor with its stripes and group edges times three
  wire [10:0] entry_first_line = entry[10:0];
  wire [10:0] entry_last_line = entry[21:11];
  wire [9:0]  entry_first_group = entry[31:22];
  wire [9:0]  entry_last_group = entry[41:32];
  wire [1:0]  entry_first_stripe = (entry_first_group >= 10'd720) ? 2'd3 : ((entry_first_group >= 10'd480) ? 2'd2 : ((entry_first_group >= 10'd240) ? 2'd1 : 2'd0));
  wire [1:0]  entry_last_stripe = (entry_last_group >= 10'd720) ? 2'd3 : ((entry_last_group >= 10'd480) ? 2'd2 : ((entry_last_group >= 10'd240) ? 2'd1 : 2'd0));
  wire [9:0]  entry_first_word = entry_first_group + {entry_first_group[8:0], 1'b0};
  wire [9:0]  entry_end_word = entry_last_group + {entry_last_group[8:0], 1'b0} + 10'd3;
  reg  [1:0]  current_last_stripe;
  reg  [9:0]  current_first_word;
  reg  [9:0]  current_end_word;

  always @(posedge clk) begin
    if (load_current) begin
      current_last_line <= entry_last_line;
      current_first_group <= entry_first_group;
      current_last_group <= entry_last_group;
      current_first_stripe <= entry_first_stripe;
      current_last_stripe <= entry_last_stripe;
      current_first_word <= entry_first_word;
      current_end_word <= entry_end_word;
    end
  end

  always @(posedge clk) begin
    if (core_reset)
      current_valid <= 1'b0;
    else if (frame_stop)
      current_valid <= 1'b0;
    else if (load_current)
      current_valid <= 1'b1;
    else if (descriptor_done)
      current_valid <= 1'b0;
  end

  // Advance the walk by one word
  always @(posedge clk) begin
    if (core_reset) begin
      line <= 11'd0;
      group <= 10'd0;
      group_word <= 2'd0;
      stripe <= 2'd0;
      offset <= 10'd0;
      line_start <= 1'b0;
    end else if ((load_current || walk) && load_select) begin
      line <= entry_first_line;
      group <= entry_first_group;
      group_word <= 2'd0;
      stripe <= entry_first_stripe;
      offset <= 10'd0;
      line_start <= 1'b1;
    end else if (walk) begin
      group_word <= triple_end ? 2'd0 : group_word + 2'd1;
      if (triple_end)
        group <= line_end ? current_first_group : group + 10'd1;
      if (line_end)
        stripe <= current_first_stripe;
      else if (part_end)
        stripe <= stripe + 2'd1;
      offset <= part_end ? 10'd0 : offset + 10'd1;
      if (line_end)
        line <= line + 11'd1;
      line_start <= line_end;
    end
  end

  // Track what the frame has sent, for an abort
  always @(posedge clk) begin
    if (core_reset) begin
      walk_index <= 7'd0;
      lines_done <= 11'd0;
      line_parts <= 4'd0;
      part_open <= 1'b0;
      first_line_pending <= 1'b0;
    end else if (frame_begin) begin
      walk_index <= 7'd0;
      lines_done <= 11'd0;
      line_parts <= 4'd0;
      part_open <= 1'b0;
      first_line_pending <= 1'b1;
    end else if (walk) begin
      if (descriptor_done)
        walk_index <= walk_index + 7'd1;
      if (line_end)
        lines_done <= lines_done + 11'd1;
      line_parts <= line_end ? 4'd0 : (line_parts | (4'b0001 << stripe));
      part_open <= !part_end;
      first_line_pending <= 1'b0;
    end
  end

  // Width of the line in each stripe, from the group edges times three. The
  // sums are kept modulo 1024, which is exact since no width exceeds 720.
  wire [39:0] line_width;
  wire [3:0]  from_first = 4'b1111 << current_first_stripe;
  wire [3:0]  after_first = 4'b1110 << current_first_stripe;
  wire [3:0]  to_last = 4'b1111 >> (2'd3 - current_last_stripe);
  wire [3:0]  before_last = 4'b0111 >> (2'd3 - current_last_stripe);

  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : g_width
      localparam [11:0] START_FULL = 12'd720 * column;
      localparam [11:0] END_FULL = START_FULL + 12'd720;
      localparam [9:0]  STRIPE_START = START_FULL[9:0];
      localparam [9:0]  STRIPE_END = END_FULL[9:0];
      wire [9:0] start_word = after_first[column] ? STRIPE_START : current_first_word;
      wire [9:0] end_word = before_last[column] ? STRIPE_END : current_end_word;
      wire [9:0] words = end_word - start_word;
      assign line_width[10*column +: 10] = (from_first[column] && to_last[column]) ? words : 10'd0;
    end
  endgenerate

  // Tag the word in stage 2, or close the open part with a skip write
  reg         stage2_valid;
  reg         stage2_skip;
  reg         stage2_last;
  reg         stage2_line_start;
  reg         stage2_frame_first;
  reg  [1:0]  stage2_stripe;
  reg  [9:0]  stage2_offset;
  reg  [63:0] stage2_data;
  reg  [39:0] stage2_width;
  wire        emit_skip = pixel_abort && part_open;
  wire        emit = walk || emit_skip;

  always @(posedge clk) begin
    if (core_reset)
      stage2_valid <= 1'b0;
    else if (advance)
      stage2_valid <= emit;
  end

  always @(posedge clk) begin
    if (advance && emit) begin
      stage2_skip <= emit_skip;
      stage2_last <= emit_skip || part_end;
      stage2_line_start <= walk && line_start;
      stage2_frame_first <= first_line_pending;
      stage2_stripe <= stripe;
      stage2_offset <= offset;
      stage2_data <= in_data;
    end
    if (advance && walk && line_start)
      stage2_width <= line_width;
  end

  // Place each line as its first word moves on
  wire        placer_step = advance && stage2_valid && stage2_line_start;
  wire [1:0]  placer_band;
  wire [43:0] placer_addr;

  /* verilator lint_off PINCONNECTEMPTY */
  band_placer u_placer (
    .clk         (clk),
    .reset       (core_reset),
    .step        (placer_step),
    .frame_first (stage2_frame_first),
    .width       (stage2_width),
    .band        (placer_band),
    .new_band    (),
    .addr        (placer_addr)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Wait for the placement in stage 3
  reg         stage3_valid;
  reg         stage3_skip;
  reg         stage3_last;
  reg  [1:0]  stage3_stripe;
  reg  [9:0]  stage3_offset;
  reg  [63:0] stage3_data;

  always @(posedge clk) begin
    if (core_reset)
      stage3_valid <= 1'b0;
    else if (advance)
      stage3_valid <= stage2_valid;
  end

  always @(posedge clk) begin
    if (advance && stage2_valid) begin
      stage3_skip <= stage2_skip;
      stage3_last <= stage2_last;
      stage3_stripe <= stage2_stripe;
      stage3_offset <= stage2_offset;
      stage3_data <= stage2_data;
    end
  end

  // Add the address in the half in stage 4
  always @(posedge clk) begin
    if (core_reset)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= stage3_valid;
  end

  always @(posedge clk) begin
    if (advance && stage3_valid) begin
      out_skip <= stage3_skip;
      out_last <= stage3_last;
      out_stripe <= stage3_stripe;
      out_band <= placer_band;
      out_addr <= placer_addr[11*stage3_stripe +: 11] + {1'b0, stage3_offset};
      out_data <= stage3_data;
    end
  end

  // Report the abort
  always @(posedge clk) begin
    if (core_reset)
      abort <= 1'b0;
    else
      abort <= pixel_abort;
  end

  always @(posedge clk) begin
    if (pixel_abort) begin
      abort_select <= frame_list;
      abort_lines <= lines_done;
      abort_parts <= line_parts;
      abort_open <= part_open;
    end
  end

  // Pulse the status counts
  always @(posedge clk) begin
    if (core_reset) begin
      link_stall <= 1'b0;
      descriptor_error <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      link_stall <= dispatch_held || descriptor_wait;
      descriptor_error <= header_bad || descriptor_bad;
      frame_dropped <= list_busy || header_bad || descriptor_bad || frame_lost;
    end
  end

endmodule
