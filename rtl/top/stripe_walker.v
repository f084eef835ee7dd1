// Replay requests of one stripe
module stripe_walker #(
  parameter [1:0] STRIPE = 2'd0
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
  input  wire [63:0] desc_read_data,

  input  wire        aborted,
  input  wire [10:0] abort_lines,
  input  wire [3:0]  abort_parts,
  input  wire        abort_open,

  input  wire [47:0] done_count,
  input  wire        credit_return,

  output reg         rq_valid,
  output reg         rq_seam,
  output reg  [10:0] rq_addr,
  output reg  [9:0]  rq_words,
  output reg  [1:0]  known_read_band
);

  localparam [1:0] CREDITS = 2'd2;

  wire        line_end;
  wire        line_step;
  wire        issuing;
  wire        frame_first;
  wire [39:0] line_words;
  wire        placed_new_band;

  // The other stripes' bits serve the walk and the placement only
  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0]  line_mask;
  wire [3:0]  replay_mask;
  wire [3:0]  available;
  wire [43:0] placed_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  reg         seam_sent;
  reg  [1:0]  credits;
  reg  [1:0]  command_seam;
  reg         command_tail;
  reg         command_head;

  reg         pending_valid;
  reg  [10:0] pending_addr;
  reg  [9:0]  pending_words;

  wire        seam_due;
  wire        credit_left;
  wire        wanted;
  wire        replay;
  wire [10:0] part_addr;
  wire [9:0]  part_words;
  wire        part_here;
  wire [10:0] pending_end;
  wire [10:0] joined_words;
  wire        joins;
  wire        send_joined;
  wire        send_pending;
  wire        absorb;
  wire        seam_go;
  wire        part_go;
  wire        request_go;

  // Walk the list
  // Only this stripe's part of the line is requested here
  /* verilator lint_off PINCONNECTEMPTY */
  line_walk u_walk (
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
    .line_step      (line_step),
    .issuing        (issuing),
    .line           (),
    .frame_first    (frame_first),
    .line_mask      (line_mask),
    .replay_mask    (replay_mask),
    .available      (available),
    .line_words     (line_words),
    .pixel_words    (),
    .first_col      ()
  );

  // Place the line
  // The band number itself is not needed, only its change
  band_placer u_band_placer (
    .clk         (clk),
    .reset       (core_reset),
    .step        (line_step),
    .frame_first (frame_first),
    .width       (line_words),
    .band        (),
    .new_band    (placed_new_band),
    .addr        (placed_addr)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Send the seam of a new band, then the part
  assign seam_due = issuing && placed_new_band && !seam_sent;
  assign credit_left = credits != 2'd0;
  assign wanted = line_mask[STRIPE];
  assign replay = replay_mask[STRIPE];
  assign part_addr = placed_addr[11*STRIPE +: 11];
  assign part_words = line_words[10*STRIPE +: 10];
  assign part_here = issuing && !seam_due && wanted && available[STRIPE];

  // Join a part to the request still waiting for a credit when it follows
  // on in the band. Narrow lines then need fewer requests than the two
  // credits return in time for.
  assign pending_end = pending_addr + {1'b0, pending_words};
  assign joined_words = {1'b0, pending_words} + {1'b0, part_words};
  assign joins = pending_valid && pending_end == part_addr && !joined_words[10];

  assign send_joined = part_here && replay && credit_left && (!pending_valid || joins);
  assign send_pending = pending_valid && credit_left && !send_joined;
  assign absorb = part_here && replay && !send_joined && (!pending_valid || joins || send_pending);
  assign seam_go = seam_due && credit_left && !pending_valid;
  assign part_go = (part_here && !replay) || send_joined || absorb;
  assign request_go = seam_go || send_joined || send_pending;
  assign line_end = issuing && !seam_due && (!wanted || part_go);

  always @(posedge clk) begin
    if (core_reset)
      seam_sent <= 1'b0;
    else if (line_end)
      seam_sent <= 1'b0;
    else if (seam_go)
      seam_sent <= 1'b1;
  end

  always @(posedge clk) begin
    if (core_reset)
      pending_valid <= 1'b0;
    else if (absorb)
      pending_valid <= 1'b1;
    else if (send_pending || send_joined)
      pending_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (absorb && pending_valid && !send_pending) begin
      pending_words <= joined_words[9:0];
    end else if (absorb) begin
      pending_addr <= part_addr;
      pending_words <= part_words;
    end
  end

  // Track the credits
  always @(posedge clk) begin
    if (core_reset)
      credits <= CREDITS;
    else if (credit_return && !request_go)
      credits <= credits + 2'd1;
    else if (!credit_return && request_go)
      credits <= credits - 2'd1;
  end

  // Keep the kind of each outstanding command. Commands finish in order
  // and at most two are outstanding, so a slot per credit is enough.
  always @(posedge clk) begin
    if (core_reset) begin
      command_tail <= 1'b0;
      command_head <= 1'b0;
    end else begin
      if (request_go)
        command_tail <= !command_tail;
      if (credit_return)
        command_head <= !command_head;
    end
  end

  always @(posedge clk) begin
    if (request_go)
      command_seam[command_tail] <= seam_go;
  end

  // Count the seams whose credit has returned
  always @(posedge clk) begin
    if (core_reset)
      known_read_band <= 2'd0;
    else if (credit_return && command_seam[command_head])
      known_read_band <= known_read_band + 2'd1;
  end

  // Drive the request
  always @(posedge clk) begin
    if (core_reset)
      rq_valid <= 1'b0;
    else
      rq_valid <= request_go;
  end

  always @(posedge clk) begin
    if (request_go) begin
      rq_seam <= seam_go;
      rq_addr <= (send_pending || pending_valid) ? pending_addr : part_addr;
      rq_words <= send_pending ? pending_words : (pending_valid ? joined_words[9:0] : part_words);
    end
  end

endmodule
