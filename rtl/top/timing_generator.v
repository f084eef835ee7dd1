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
  input  wire [63:0] desc_read_data,

  /* verilator lint_off SYMRSVDWORD */
  input  wire        abort,
  /* verilator lint_on SYMRSVDWORD */
  input  wire        abort_select,
  input  wire [10:0] abort_lines,
  input  wire [3:0]  abort_parts,
  input  wire        abort_open,

  output wire [3:0]  rq_valid,
  output wire [3:0]  rq_seam,
  output wire [43:0] rq_addr,
  output wire [39:0] rq_words,
  input  wire [3:0]  rq_credit,
  input  wire [47:0] part_done,
  output wire [7:0]  known_read_band,

  output wire        part_valid,
  output wire [1:0]  part_stripe,
  output wire [9:0]  part_words,
  output wire [10:0] part_line,
  output wire [10:0] part_col,
  input  wire        part_ready,

  output reg         frame_done
);

  localparam [1:0] IDLE   = 2'd0;
  localparam [1:0] START  = 2'd1;
  localparam [1:0] WALK   = 2'd2;
  localparam [1:0] FINISH = 2'd3;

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

  // List state
  reg  [1:0]  state;
  reg         walk_select;
  reg  [7:0]  walk_count;
  reg         started;
  wire        walk_go;
  wire        walk_end;
  wire [4:0]  walk_done;

  // Aborted lists
  reg  [1:0]  aborted;
  reg  [10:0] aborted_lines [0:1];
  reg  [3:0]  aborted_parts [0:1];
  reg  [1:0]  aborted_open;
  wire        current_aborted;
  wire [10:0] current_abort_lines;
  wire [3:0]  current_abort_parts;
  wire        current_abort_open;

  // Descriptor reads of the five walks, the merge's first
  wire [4:0]  fetch_want;
  wire [34:0] fetch_address;
  reg  [6:0]  fetch_chosen;
  wire [4:0]  fetch_grant;

  // Stripe counts and credits
  reg  [47:0] done_count;
  reg  [3:0]  credit_return;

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

  // Classify the current list
  assign current_aborted = aborted[walk_select];
  assign current_abort_lines = aborted_lines[walk_select];
  assign current_abort_parts = aborted_parts[walk_select];
  assign current_abort_open = aborted_open[walk_select];

  // Hand the list to the walks once the frame's start is decided
  assign walk_go = state == START && (current_aborted || window_open);
  assign walk_end = state == WALK && walk_done == 5'b11111;

  always @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (list_ready)
            state <= START;
        START:
          if (walk_go)
            state <= WALK;
        WALK:
          if (walk_end)
            state <= FINISH;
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

  // Share each descriptor read among the walks that want the same entry
  always @(*) begin
    fetch_chosen = fetch_address[34:28];
    if (fetch_want[3])
      fetch_chosen = fetch_address[27:21];
    if (fetch_want[2])
      fetch_chosen = fetch_address[20:14];
    if (fetch_want[1])
      fetch_chosen = fetch_address[13:7];
    if (fetch_want[0])
      fetch_chosen = fetch_address[6:0];
  end

  genvar w;
  generate
    for (w = 0; w < 5; w = w + 1) begin : fetch_share
      assign fetch_grant[w] = fetch_want[w] && fetch_address[7*w +: 7] == fetch_chosen;
    end
  endgenerate

  always @(posedge clk) begin
    if (core_reset)
      desc_read <= 1'b0;
    else
      desc_read <= fetch_want != 5'd0;
  end

  always @(posedge clk) begin
    if (fetch_want != 5'd0) begin
      desc_read_select <= walk_select;
      desc_read_address <= fetch_chosen;
    end
  end

  // Register the stripes' counts and credits on arrival
  always @(posedge clk) begin
    done_count <= part_done;
    credit_return <= rq_credit;
  end

  // Walk the parts for the merge
  part_walker u_part_walker (
    .clk            (clk),
    .core_reset     (core_reset),
    .walk_go        (walk_go),
    .walk_end       (walk_end),
    .walk_count     (walk_count),
    .started        (started),
    .walk_done      (walk_done[0]),
    .fetch_want     (fetch_want[0]),
    .fetch_address  (fetch_address[6:0]),
    .fetch_grant    (fetch_grant[0]),
    .desc_read_data (desc_read_data),
    .aborted        (current_aborted),
    .abort_lines    (current_abort_lines),
    .abort_parts    (current_abort_parts),
    .abort_open     (current_abort_open),
    .done_count     (done_count),
    .part_valid     (part_valid),
    .part_stripe    (part_stripe),
    .part_words     (part_words),
    .part_line      (part_line),
    .part_col       (part_col),
    .part_ready     (part_ready)
  );

  // Walk the requests of each stripe
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : stripe_walk
      stripe_walker #(
        .STRIPE (g)
      ) u_stripe_walker (
        .clk             (clk),
        .core_reset      (core_reset),
        .walk_go         (walk_go),
        .walk_end        (walk_end),
        .walk_count      (walk_count),
        .started         (started),
        .walk_done       (walk_done[g + 1]),
        .fetch_want      (fetch_want[g + 1]),
        .fetch_address   (fetch_address[7*(g + 1) +: 7]),
        .fetch_grant     (fetch_grant[g + 1]),
        .desc_read_data  (desc_read_data),
        .aborted         (current_aborted),
        .abort_lines     (current_abort_lines),
        .abort_parts     (current_abort_parts),
        .abort_open      (current_abort_open),
        .done_count      (done_count),
        .credit_return   (credit_return[g]),
        .rq_valid        (rq_valid[g]),
        .rq_seam         (rq_seam[g]),
        .rq_addr         (rq_addr[11*g +: 11]),
        .rq_words        (rq_words[10*g +: 10]),
        .known_read_band (known_read_band[2*g +: 2])
      );
    end
  endgenerate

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
