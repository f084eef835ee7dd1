// Replay list walk
module line_walk #(
  parameter EARLY_EXIT = 1'b1
) (
  input  wire        clk,
  input  wire        core_reset,

  input  wire        walk_go,
  input  wire        walk_end,
  input  wire [7:0]  walk_count,
  input  wire        started,
  output wire        walk_done,

  output wire        fetch_want,
  output wire [6:0]  fetch_address,
  input  wire        fetch_grant,
  // Descriptor bits outside the four fields are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] desc_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire        aborted,
  input  wire [10:0] abort_lines,
  input  wire [3:0]  abort_parts,
  input  wire        abort_open,

  input  wire [47:0] done_count,

  input  wire        line_end,
  output wire        line_step,
  output wire        issuing,
  output reg  [10:0] line,
  output wire        frame_first,
  output wire [3:0]  line_mask,
  output wire [3:0]  replay_mask,
  output reg  [3:0]  available,
  output wire [39:0] line_words,
  output wire [39:0] pixel_words,
  output wire [43:0] first_col
);

  localparam [3:0] IDLE     = 4'd0;
  localparam [3:0] FETCH    = 4'd1;
  localparam [3:0] READ     = 4'd2;
  localparam [3:0] CAPTURE  = 4'd3;
  localparam [3:0] CLIP     = 4'd4;
  localparam [3:0] MEASURE  = 4'd5;
  localparam [3:0] LINE     = 4'd6;
  localparam [3:0] ISSUE    = 4'd7;
  localparam [3:0] FINISH   = 4'd8;

  reg  [3:0]  state;
  reg  [6:0]  descriptor;
  reg  [10:0] line_index;
  wire [10:0] line_index_next;
  wire        line_exit;
  wire        last_descriptor;

  // Current descriptor
  reg  [10:0] last_line;
  reg  [9:0]  first_group;
  reg  [9:0]  last_group;
  reg  [9:0]  low_group [0:3];
  reg  [9:0]  high_group [0:3];
  reg  [3:0]  present;
  reg  [9:0]  stripe_words [0:3];
  reg  [9:0]  part_pixels [0:3];
  reg  [10:0] part_col [0:3];

  // Line decisions
  reg         partial;
  reg         beyond;
  reg  [1:0]  first_wanted;
  reg  [1:0]  open_stripe;
  reg  [11:0] walked [0:3];
  reg  [3:0]  counted;
  reg         settled;
  wire [3:0]  unsent;
  reg  [3:0]  take_back;

  // Step the walk
  assign line_exit = state == ISSUE && line_end;
  assign last_descriptor = {1'b0, descriptor} == walk_count - 8'd1;

  always @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (walk_go)
            state <= FETCH;
        FETCH:
          if (fetch_grant)
            state <= READ;
        READ:
          state <= CAPTURE;
        CAPTURE:
          state <= CLIP;
        CLIP:
          state <= MEASURE;
        MEASURE:
          state <= LINE;
        LINE:
          if (beyond || (partial && line_mask == 4'd0))
            state <= FINISH;
          else if (available[first_wanted])
            state <= ISSUE;
        ISSUE:
          if (line_end) begin
            if (partial)
              state <= FINISH;
            else if (line != last_line)
              state <= LINE;
            else if (last_descriptor)
              state <= FINISH;
            else
              state <= FETCH;
          end
        FINISH:
          if (walk_end)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  assign walk_done = state == FINISH;
  assign line_step = state == LINE && !beyond && !(partial && line_mask == 4'd0) && available[first_wanted];
  assign issuing = state == ISSUE;

  // Move through descriptors and lines
  always @(posedge clk) begin
    if (core_reset)
      descriptor <= 7'd0;
    else if (walk_go)
      descriptor <= 7'd0;
    else if (line_exit && line == last_line)
      descriptor <= descriptor + 7'd1;
  end

  assign line_index_next = walk_go ? 11'd0 : (line_exit ? line_index + 11'd1 : line_index);

  always @(posedge clk) begin
    if (core_reset)
      line_index <= 11'd0;
    else
      line_index <= line_index_next;
  end

  assign frame_first = line_index == 11'd0;

  always @(posedge clk) begin
    if (state == CAPTURE)
      line <= desc_read_data[10:0];
    else if (line_exit)
      line <= line + 11'd1;
  end

  // Read the descriptor
  assign fetch_want = state == FETCH;
  assign fetch_address = descriptor;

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
          part_pixels[g] <= {group_count[8:0], 1'b0};
          part_col[g] <= {low_group[g], 1'b0};
        end
      end

      assign line_words[10*g +: 10] = stripe_words[g];
      assign pixel_words[10*g +: 10] = part_pixels[g];
      assign first_col[11*g +: 11] = part_col[g];
    end
  endgenerate

  // Compare the line with the abort a cycle ahead, off the issue path. An
  // abort is seen a cycle later, well inside its margin over the cut part.
  always @(posedge clk) begin
    if (core_reset) begin
      partial <= 1'b0;
      beyond <= 1'b0;
    end else begin
      partial <= aborted && line_index_next == abort_lines;
      beyond <= aborted && line_index_next > abort_lines;
    end
  end

  assign line_mask = partial ? (present & abort_parts) : present;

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
    if (abort_parts[1])
      open_stripe = 2'd1;
    if (abort_parts[2])
      open_stripe = 2'd2;
    if (abort_parts[3])
      open_stripe = 2'd3;
  end

  // Replay the complete parts of the line in progress, since they may be on
  // the bus before the abort arrives. The part cut by the abort never is.
  generate
    for (g = 0; g < 4; g = g + 1) begin : replay_decision
      assign replay_mask[g] = started && !(partial && abort_open && open_stripe == g);
    end
  endgenerate

  // Allow the take-back only during the walk, because the next list's abort
  // can show before its walk starts. The decision comes two cycles after the
  // abort pulse, and the walks still at the cut line end a cycle later at
  // the earliest.
  always @(posedge clk) begin
    if (core_reset)
      settled <= 1'b1;
    else if (walk_go)
      settled <= 1'b0;
    else if (walk_end || unsent != 4'd0)
      settled <= 1'b1;
  end

  // Count the parts walked in each stripe. A part is complete while the
  // stripe's count is ahead of the walk's, and the walk may pass a line
  // before a later stripe's part of it is complete, so the difference is
  // taken with its sign. It is taken before the line's own step, which then
  // only chooses between one part ahead and two.
  generate
    for (g = 0; g < 4; g = g + 1) begin : stripe_count
      wire        passed = line_exit && line_mask[g];
      wire [11:0] ahead = done_count[12*g +: 12] - walked[g];
      wire        one_ahead = !ahead[11] && ahead != 12'd0;
      wire        two_ahead = !ahead[11] && ahead[10:1] != 10'd0;

      // Keep the stripes of the last line passed
      always @(posedge clk) begin
        if (line_exit)
          counted[g] <= line_mask[g];
      end

      // A stripe's walk can pass a line before an abort cuts it, and has
      // then counted parts in the stripes outside abort_parts that never
      // come. Once beyond the cut line it takes those back, a cycle after
      // this decision. Stripe 0 never needs it, since a line with no word in
      // stripe 0 is never passed.
      assign unsent[g] = EARLY_EXIT && g != 0 && aborted && beyond && !settled
                         && counted[g] && !abort_parts[g];

      always @(posedge clk) begin
        if (core_reset)
          take_back[g] <= 1'b0;
        else
          take_back[g] <= unsent[g];
      end

      // A walk beyond the cut line passes no line, so the two never meet
      always @(posedge clk) begin
        if (core_reset)
          walked[g] <= 12'd0;
        else if (passed)
          walked[g] <= walked[g] + 12'd1;
        else if (take_back[g])
          walked[g] <= walked[g] - 12'd1;
      end

      always @(posedge clk) begin
        if (core_reset)
          available[g] <= 1'b0;
        else
          available[g] <= passed ? two_ahead : one_ahead;
      end
    end
  endgenerate

endmodule
