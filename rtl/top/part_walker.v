// Replay parts for the merge
module part_walker (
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
  input  wire [63:0] desc_read_data,

  input  wire        aborted,
  input  wire [10:0] abort_lines,
  input  wire [3:0]  abort_parts,
  input  wire        abort_open,

  input  wire [47:0] done_count,

  output reg         part_valid,
  output reg  [1:0]  part_stripe,
  output reg  [9:0]  part_words,
  output reg  [10:0] part_line,
  output reg  [10:0] part_col,
  input  wire        part_ready
);

  wire        line_end;
  wire        issuing;
  wire [10:0] line;
  wire [3:0]  line_mask;
  wire [3:0]  replay_mask;
  wire [3:0]  available;
  wire [39:0] pixel_words;
  wire [43:0] first_col;

  reg  [3:0]  passed;
  wire [3:0]  remaining;
  reg  [1:0]  pointer;
  wire [3:0]  pointer_select;
  wire        part_go;

  // Walk the list
  // This walk leaves a line only once all its parts are complete, so it
  // never takes a count back
  /* verilator lint_off PINCONNECTEMPTY */
  line_walk #(
    .EARLY_EXIT (1'b0)
  ) u_walk (
    .clk            (clk),
    .core_reset     (core_reset),
    .walk_go        (walk_go),
    .walk_end       (walk_end),
    .walk_count     (walk_count),
    .started        (started),
    .walk_done      (walk_done),
    .fetch_want     (fetch_want),
    .fetch_address  (fetch_address),
    .fetch_grant    (fetch_grant),
    .desc_read_data (desc_read_data),
    .aborted        (aborted),
    .abort_lines    (abort_lines),
    .abort_parts    (abort_parts),
    .abort_open     (abort_open),
    .done_count     (done_count),
    .line_end       (line_end),
    .line_step      (),
    .issuing        (issuing),
    .line           (line),
    .frame_first    (),
    .line_mask      (line_mask),
    .replay_mask    (replay_mask),
    .available      (available),
    .line_words     (),
    .pixel_words    (pixel_words),
    .first_col      (first_col)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Take the parts of the line from west to east
  assign remaining = line_mask & ~passed;

  always @(*) begin
    pointer = 2'd3;
    if (remaining[2])
      pointer = 2'd2;
    if (remaining[1])
      pointer = 2'd1;
    if (remaining[0])
      pointer = 2'd0;
  end

  assign pointer_select = 4'b0001 << pointer;

  // Queue each complete part. A part cut by an abort is passed without one.
  assign part_go = issuing && remaining != 4'd0 && available[pointer] && (!replay_mask[pointer] || part_ready);
  assign line_end = issuing && (remaining == 4'd0 || (part_go && (remaining & ~pointer_select) == 4'd0));

  always @(posedge clk) begin
    if (core_reset)
      passed <= 4'd0;
    else if (line_end)
      passed <= 4'd0;
    else if (part_go)
      passed <= passed | pointer_select;
  end

  always @(posedge clk) begin
    if (core_reset)
      part_valid <= 1'b0;
    else
      part_valid <= part_go && replay_mask[pointer];
  end

  always @(posedge clk) begin
    if (part_go) begin
      part_stripe <= pointer;
      part_words <= pixel_words[10*pointer +: 10];
      part_line <= line;
      part_col <= first_col[11*pointer +: 11];
    end
  end

endmodule
