// Replay timing generator
module timing_generator (
  input  wire        clk,
  input  wire        core_reset,

  input  wire        panel_te,
  input  wire [31:0] te_window,

  input  wire        list_ready,
  input  wire        list_select,
  input  wire [7:0]  list_count,
  output reg         list_free,
  output reg         list_free_select,

  output reg         desc_read,
  output reg         desc_read_select,
  output reg  [6:0]  desc_read_address,
  // Descriptor bits outside the four fields are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] desc_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_off SYMRSVDWORD */
  input  wire        abort,
  /* verilator lint_on SYMRSVDWORD */
  input  wire        abort_select,
  input  wire [10:0] abort_lines,
  input  wire [3:0]  abort_parts,
  input  wire        abort_open,

  output reg  [3:0]  rq_valid,
  output reg         rq_seam,
  output reg  [10:0] rq_addr,
  output reg  [9:0]  rq_words,
  input  wire [3:0]  rq_credit,
  input  wire [47:0] part_done,
  output reg  [7:0]  known_read_band,

  output reg         part_valid,
  output reg  [1:0]  part_stripe,
  output reg  [9:0]  part_words,
  output reg  [10:0] part_line,
  output reg  [10:0] part_col,
  input  wire        part_ready,

  output reg         frame_done
);

  localparam [3:0] IDLE       = 4'd0;
  localparam [3:0] START      = 4'd1;
  localparam [3:0] FETCH      = 4'd2;
  localparam [3:0] READ       = 4'd3;
  localparam [3:0] CAPTURE    = 4'd4;
  localparam [3:0] CLIP       = 4'd5;
  localparam [3:0] MEASURE    = 4'd6;
  localparam [3:0] WAIT_LINE  = 4'd7;
  localparam [3:0] STEP       = 4'd8;
  localparam [3:0] PLACE      = 4'd9;
  localparam [3:0] SEAM       = 4'd10;
  localparam [3:0] PART       = 4'd11;
  localparam [3:0] NEXT_LINE  = 4'd12;
  localparam [3:0] FINISH     = 4'd13;

  // Tearing pulse
  wire        te_sync;
  reg         te_previous;
  wire        te_pulse;
  reg  [15:0] window_low;
  reg  [15:0] window_high;
  reg  [15:0] window_high_less;
  wire        window_low_zero;
  wire        window_high_zero;
  wire        window_wrap;
  wire        window_open;

  // Walk state
  reg  [3:0]  state;
  reg  [1:0]  pointer;
  reg         walk_select;
  reg  [7:0]  walk_count;
  reg  [6:0]  descriptor;
  reg         started;
  reg  [10:0] line;
  reg  [10:0] line_index;
  wire [10:0] line_index_next;

  // Aborted lists
  reg  [1:0]  aborted;
  reg  [10:0] aborted_lines [0:1];
  reg  [3:0]  aborted_parts [0:1];
  reg  [1:0]  aborted_open;

  // Current descriptor
  reg  [10:0] last_line;
  reg  [9:0]  first_group;
  reg  [9:0]  last_group;
  reg  [9:0]  low_group [0:3];
  reg  [9:0]  high_group [0:3];
  reg  [3:0]  present;
  reg  [9:0]  stripe_words [0:3];
  reg  [9:0]  pixel_words [0:3];
  reg  [10:0] first_col [0:3];

  // Placement of the current line
  wire        placed_new_band;
  wire [43:0] placed_addr;
  wire [39:0] placer_width;
  wire        placer_step;
  wire        placer_frame_first;
  reg  [10:0] part_addr [0:3];

  // Stripe bookkeeping
  reg  [3:0]  credit_return;
  reg  [11:0] done_count [0:3];
  reg  [11:0] part_count [0:3];
  reg  [3:0]  available;
  reg  [1:0]  credits [0:3];
  reg  [1:0]  command_seam [0:3];
  reg  [3:0]  command_tail;
  reg  [3:0]  command_head;

  // Line decisions
  wire        current_aborted;
  wire [10:0] current_abort_lines;
  wire [3:0]  current_abort_parts;
  reg         partial;
  wire [3:0]  line_mask;
  wire        current_abort_open;
  reg  [1:0]  first_wanted;
  reg  [1:0]  open_stripe;
  wire        replay;
  wire        last_descriptor;
  wire        pointer_wanted;
  wire        pointer_credit;
  wire        part_go;
  wire        seam_go;
  wire        request_go;
  wire [3:0]  pointer_select;
  reg         beyond;

  // Detect the tearing pulse
  sync_2ff u_te_sync (
    .clk (clk),
    .d   (panel_te),
    .q   (te_sync)
  );

  // Follow the pin through reset, so that a pulse already high when the reset
  // ends is not taken as a new one
  always @(posedge clk) begin
    te_previous <= te_sync;
  end

  assign te_pulse = te_sync && !te_previous && !core_reset;

  // Count down the start window in two halves, with the upper half less one
  // prepared ahead, because a 32-bit borrow chain does not fit the cycle
  assign window_low_zero = window_low == 16'd0;
  assign window_high_zero = window_high == 16'd0;
  assign window_wrap = window_low_zero && !window_high_zero;

  always @(posedge clk) begin
    if (core_reset) begin
      window_low <= 16'd0;
      window_high <= 16'd0;
    end else if (te_pulse) begin
      window_low <= te_window[15:0];
      window_high <= te_window[31:16];
    end else if (!window_low_zero) begin
      window_low <= window_low - 16'd1;
    end else if (window_wrap) begin
      window_low <= 16'hffff;
      window_high <= window_high_less;
    end
  end

  always @(posedge clk) begin
    if (te_pulse)
      window_high_less <= te_window[31:16] - 16'd1;
    else if (window_wrap)
      window_high_less <= window_high_less - 16'd1;
  end

  assign window_open = te_pulse || !window_low_zero || !window_high_zero;

  // Record aborts for either list
  always @(posedge clk) begin
    if (core_reset) begin
      aborted <= 2'b00;
    end else begin
      if (list_free)
        aborted[list_free_select] <= 1'b0;
      if (abort)
        aborted[abort_select] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (abort) begin
      aborted_lines[abort_select] <= abort_lines;
      aborted_parts[abort_select] <= abort_parts;
      aborted_open[abort_select] <= abort_open;
    end
  end

  // Classify the current line
  assign current_aborted = aborted[walk_select];
  assign current_abort_lines = aborted_lines[walk_select];
  assign current_abort_parts = aborted_parts[walk_select];
  assign current_abort_open = aborted_open[walk_select];
  assign line_mask = partial ? (present & current_abort_parts) : present;

  // Find the first part of the line and the part cut by the abort
  always @(*) begin
    first_wanted = 2'd3;
    if (line_mask[2])
      first_wanted = 2'd2;
    if (line_mask[1])
      first_wanted = 2'd1;
    if (line_mask[0])
      first_wanted = 2'd0;
  end

  always @(*) begin
    open_stripe = 2'd0;
    if (current_abort_parts[1])
      open_stripe = 2'd1;
    if (current_abort_parts[2])
      open_stripe = 2'd2;
    if (current_abort_parts[3])
      open_stripe = 2'd3;
  end

  // Replay the complete parts of the line in progress, since they may be on
  // the bus before the abort arrives. The part cut by the abort never is.
  assign replay = started && !(partial && current_abort_open && pointer == open_stripe);
  assign last_descriptor = {1'b0, descriptor} == walk_count - 8'd1;

  // Decide the issue at the pointer
  assign pointer_wanted = line_mask[pointer];
  assign pointer_credit = credits[pointer] != 2'd0;
  assign part_go = state == PART && pointer_wanted && available[pointer] && (!replay || (pointer_credit && part_ready));
  assign seam_go = state == SEAM && pointer_credit;
  assign request_go = seam_go || (part_go && replay);
  assign pointer_select = 4'b0001 << pointer;

  // Step the walk
  always @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (list_ready)
            state <= START;
        START:
          if (current_aborted || window_open)
            state <= FETCH;
        FETCH:
          state <= READ;
        READ:
          state <= CAPTURE;
        CAPTURE:
          state <= CLIP;
        CLIP:
          state <= MEASURE;
        MEASURE:
          state <= WAIT_LINE;
        WAIT_LINE:
          if (beyond || (partial && line_mask == 4'd0))
            state <= FINISH;
          else if (available[first_wanted])
            state <= STEP;
        STEP:
          state <= PLACE;
        PLACE:
          if (placed_new_band)
            state <= SEAM;
          else
            state <= PART;
        SEAM:
          if (seam_go && pointer == 2'd3)
            state <= PART;
        PART:
          if (pointer == 2'd3 && (part_go || !pointer_wanted))
            state <= NEXT_LINE;
        NEXT_LINE:
          if (partial)
            state <= FINISH;
          else if (line != last_line)
            state <= WAIT_LINE;
          else if (last_descriptor)
            state <= FINISH;
          else
            state <= FETCH;
        FINISH:
          state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // Take the list
  always @(posedge clk) begin
    if (state == IDLE && list_ready) begin
      walk_select <= list_select;
      walk_count <= list_count;
    end
  end

  always @(posedge clk) begin
    if (core_reset)
      started <= 1'b0;
    else if (state == IDLE)
      started <= 1'b0;
    else if (state == START && !current_aborted && window_open)
      started <= 1'b1;
  end

  // Move through descriptors and lines
  always @(posedge clk) begin
    if (core_reset)
      descriptor <= 7'd0;
    else if (state == START)
      descriptor <= 7'd0;
    else if (state == NEXT_LINE && line == last_line)
      descriptor <= descriptor + 7'd1;
  end

  assign line_index_next = (state == START) ? 11'd0 : ((state == NEXT_LINE) ? line_index + 11'd1 : line_index);

  always @(posedge clk) begin
    if (core_reset)
      line_index <= 11'd0;
    else
      line_index <= line_index_next;
  end

  // Compare the line with the abort a cycle ahead, off the issue path. An
  // abort is seen a cycle later, well inside its margin over the cut part.
  always @(posedge clk) begin
    if (core_reset) begin
      partial <= 1'b0;
      beyond <= 1'b0;
    end else begin
      partial <= current_aborted && line_index_next == current_abort_lines;
      beyond <= current_aborted && line_index_next > current_abort_lines;
    end
  end

  always @(posedge clk) begin
    if (state == CAPTURE)
      line <= desc_read_data[10:0];
    else if (state == NEXT_LINE)
      line <= line + 11'd1;
  end

  always @(posedge clk) begin
    if (core_reset)
      pointer <= 2'd0;
    else if (state == PLACE)
      pointer <= 2'd0;
    else if (seam_go || (state == PART && (part_go || !pointer_wanted)))
      pointer <= pointer + 2'd1;
  end

  // Read the descriptor
  always @(posedge clk) begin
    if (core_reset)
      desc_read <= 1'b0;
    else
      desc_read <= state == FETCH;
  end

  always @(posedge clk) begin
    if (state == FETCH) begin
      desc_read_select <= walk_select;
      desc_read_address <= descriptor;
    end
  end

  always @(posedge clk) begin
    if (state == CAPTURE) begin
      last_line <= desc_read_data[21:11];
      first_group <= desc_read_data[41:32];
      last_group <= desc_read_data[51:42];
    end
  end

  // Clip the group range to each stripe
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : stripe_range
      localparam [9:0] BASE = 10'd240 * g;
      localparam [9:0] TOP = BASE + 10'd239;

      wire [9:0] group_count;
      wire [9:0] word_count;

      always @(posedge clk) begin
        if (state == CLIP) begin
          low_group[g] <= (first_group > BASE) ? first_group : BASE;
          high_group[g] <= (last_group < TOP) ? last_group : TOP;
        end
      end

      assign group_count = high_group[g] - low_group[g] + 10'd1;
      assign word_count = group_count + {group_count[8:0], 1'b0};

      always @(posedge clk) begin
        if (state == MEASURE) begin
          present[g] <= high_group[g] >= low_group[g];
          stripe_words[g] <= (high_group[g] >= low_group[g]) ? word_count : 10'd0;
          pixel_words[g] <= {group_count[8:0], 1'b0};
          first_col[g] <= {low_group[g], 1'b0};
        end
      end

      assign placer_width[10*g +: 10] = stripe_words[g];

      always @(posedge clk) begin
        if (state == PLACE)
          part_addr[g] <= placed_addr[11*g +: 11];
      end
    end
  endgenerate

  // Place the line
  assign placer_step = state == STEP;
  assign placer_frame_first = line_index == 11'd0;

  // The band number itself is not needed, only its change
  /* verilator lint_off PINCONNECTEMPTY */
  band_placer u_band_placer (
    .clk         (clk),
    .reset       (core_reset),
    .step        (placer_step),
    .frame_first (placer_frame_first),
    .width       (placer_width),
    .band        (),
    .new_band    (placed_new_band),
    .addr        (placed_addr)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Track parts and credits of each stripe
  always @(posedge clk) begin
    credit_return <= rq_credit;
  end

  generate
    for (g = 0; g < 4; g = g + 1) begin : stripe_count
      always @(posedge clk) begin
        done_count[g] <= part_done[12*g +: 12];
      end

      always @(posedge clk) begin
        if (core_reset)
          part_count[g] <= 12'd0;
        else if (part_go && pointer == g)
          part_count[g] <= part_count[g] + 12'd1;
      end

      always @(posedge clk) begin
        if (core_reset)
          available[g] <= 1'b0;
        else
          available[g] <= done_count[g] != part_count[g];
      end

      always @(posedge clk) begin
        if (core_reset)
          credits[g] <= 2'd2;
        else if (credit_return[g] && !(request_go && pointer_select[g]))
          credits[g] <= credits[g] + 2'd1;
        else if (!credit_return[g] && request_go && pointer_select[g])
          credits[g] <= credits[g] - 2'd1;
      end

      // Keep the type of each outstanding command. Commands finish in order
      // and at most two are outstanding, so a slot per credit is enough.
      always @(posedge clk) begin
        if (core_reset) begin
          command_tail[g] <= 1'b0;
          command_head[g] <= 1'b0;
        end else begin
          if (request_go && pointer_select[g])
            command_tail[g] <= !command_tail[g];
          if (credit_return[g])
            command_head[g] <= !command_head[g];
        end
      end

      always @(posedge clk) begin
        if (request_go && pointer_select[g])
          command_seam[g][command_tail[g]] <= seam_go;
      end

      // Count the seams whose credit has returned
      always @(posedge clk) begin
        if (core_reset)
          known_read_band[2*g +: 2] <= 2'd0;
        else if (credit_return[g] && command_seam[g][command_head[g]])
          known_read_band[2*g +: 2] <= known_read_band[2*g +: 2] + 2'd1;
      end
    end
  endgenerate

  // Drive the stripe requests
  always @(posedge clk) begin
    if (core_reset)
      rq_valid <= 4'd0;
    else if (request_go)
      rq_valid <= pointer_select;
    else
      rq_valid <= 4'd0;
  end

  always @(posedge clk) begin
    if (request_go) begin
      rq_seam <= seam_go;
      rq_addr <= part_addr[pointer];
      rq_words <= stripe_words[pointer];
    end
  end

  // Queue the part at the merge
  always @(posedge clk) begin
    if (core_reset)
      part_valid <= 1'b0;
    else
      part_valid <= part_go && replay;
  end

  always @(posedge clk) begin
    if (part_go && replay) begin
      part_stripe <= pointer;
      part_words <= pixel_words[pointer];
      part_line <= line;
      part_col <= first_col[pointer];
    end
  end

  // Free the list
  always @(posedge clk) begin
    if (core_reset) begin
      list_free <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      list_free <= state == FINISH;
      frame_done <= state == FINISH && !current_aborted;
    end
  end

  always @(posedge clk) begin
    if (state == FINISH)
      list_free_select <= walk_select;
  end

endmodule
