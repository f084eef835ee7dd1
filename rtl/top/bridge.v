// Display bridge top
module bridge (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        link_valid,
  input  wire        link_start,
  input  wire [63:0] link_data,

  output wire        pix_valid,
  output wire [10:0] pix_line,
  output wire [10:0] pix_col,
  output wire [95:0] pix_data,

  input  wire        panel_te,

  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output reg         ring_out_valid,
  output reg  [7:0]  ring_out_data,

  input  wire        scan_en,
  // Top chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [56:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [56:0] scan_out
);

  // Resets
  wire         stripe_rst_n;
  wire         stripe_ring_rst_n;
  wire         stripe_core_rst_ring;
  wire         stripe_ring_rst_core;
  wire         core_reset;
  wire         ring_reset;
  wire         core_reset_ring;
  wire         ring_reset_core;

  // Link path
  wire         rx_valid;
  wire         rx_start;
  wire [63:0]  rx_data;
  wire         decoded_valid;
  wire         decoded_first;
  wire         decoded_bad;
  wire [63:0]  decoded_data;
  wire         clear_valid;
  wire         clear_first;
  wire         clear_bad;
  wire [63:0]  clear_data;
  wire         parser_ready;
  wire         tagged_valid;
  wire         tagged_skip;
  wire         tagged_last;
  wire [1:0]   tagged_stripe;
  wire [1:0]   tagged_band;
  wire [10:0]  tagged_addr;
  wire [63:0]  tagged_data;
  wire         dispatch_ready;
  wire         dispatch_held;

  // Writes to the stripes
  wire [3:0]   send_valid;
  wire [3:0]   send_last;
  wire [3:0]   send_skip;
  wire [7:0]   send_band;
  wire [43:0]  send_addr;
  wire [255:0] send_data;
  wire [3:0]   write_credit;
  wire [7:0]   known_read_band;

  // Lists and aborts
  wire         desc_read;
  wire         desc_read_select;
  wire [6:0]   desc_read_address;
  wire [63:0]  desc_read_data;
  wire         list_ready;
  wire         list_select;
  wire [7:0]   list_count;
  wire         list_free;
  wire         list_free_select;
  wire         abort;
  wire         abort_select;
  wire [10:0]  abort_lines;
  wire [3:0]   abort_parts;
  wire         abort_open;

  // Replay
  wire [3:0]   request_valid;
  wire [3:0]   request_seam;
  wire [43:0]  request_addr;
  wire [39:0]  request_words;
  wire [3:0]   request_credit;
  wire [47:0]  part_done;
  wire         part_valid;
  wire [1:0]   part_stripe;
  wire [9:0]   part_words;
  wire [10:0]  part_line;
  wire [10:0]  part_col;
  wire         part_ready;
  wire [3:0]   grant_valid;
  wire [9:0]   grant_words;
  wire [3:0]   stripe_out_valid;
  wire [383:0] stripe_out_data;

  // Status
  wire         link_stall;
  wire         overrun;
  wire         corrected;
  wire [3:0]   corrected_count;
  wire         uncorrectable;
  wire         descriptor_error;
  wire         frame_dropped;
  wire         frame_done;
  wire [31:0]  te_window;

  // Ring between nodes
  wire         top_ring_valid;
  wire [7:0]   top_ring_data;
  wire [3:0]   stripe_ring_valid;
  wire [31:0]  stripe_ring_data;

  // Stripe 0 taps
  wire         write_valid0;
  wire         write_last0;
  wire         write_skip0;
  wire [1:0]   write_band0;
  wire [10:0]  write_addr0;
  wire [63:0]  write_data0;
  wire         read_valid0;
  wire         read_seam0;
  wire [10:0]  read_addr0;
  wire [9:0]   read_words0;
  wire         grant_valid0;
  wire [9:0]   grant_words0;
  wire         stripe_write_credit0;
  wire         stripe_read_credit0;
  wire [11:0]  stripe_part_done0;

  // Stripe 1 taps
  wire         write_valid1;
  wire         write_last1;
  wire         write_skip1;
  wire [1:0]   write_band1;
  wire [10:0]  write_addr1;
  wire [63:0]  write_data1;
  wire         read_valid1;
  wire         read_seam1;
  wire [10:0]  read_addr1;
  wire [9:0]   read_words1;
  wire         grant_valid1;
  wire [9:0]   grant_words1;
  wire         stripe_write_credit1;
  wire         stripe_read_credit1;
  wire [11:0]  stripe_part_done1;

  // Stripe 2 taps
  wire         write_valid2;
  wire         write_last2;
  wire         write_skip2;
  wire [1:0]   write_band2;
  wire [10:0]  write_addr2;
  wire [63:0]  write_data2;
  wire         read_valid2;
  wire         read_seam2;
  wire [10:0]  read_addr2;
  wire [9:0]   read_words2;
  wire         grant_valid2;
  wire [9:0]   grant_words2;
  wire         stripe_write_credit2;
  wire         stripe_read_credit2;
  wire [11:0]  stripe_part_done2;

  // Stripe 3 taps
  wire         write_valid3;
  wire         write_last3;
  wire         write_skip3;
  wire [1:0]   write_band3;
  wire [10:0]  write_addr3;
  wire [63:0]  write_data3;
  wire         read_valid3;
  wire         read_seam3;
  wire [10:0]  read_addr3;
  wire [9:0]   read_words3;
  wire         grant_valid3;
  wire [9:0]   grant_words3;
  wire         stripe_write_credit3;
  wire         stripe_read_credit3;
  wire [11:0]  stripe_part_done3;

  reset_tree u_reset_tree (
    .clk                  (clk),
    .ring_clk             (ring_clk),
    .rst_n                (rst_n),
    .ring_rst_n           (ring_rst_n),
    .stripe_rst_n         (stripe_rst_n),
    .stripe_ring_rst_n    (stripe_ring_rst_n),
    .stripe_core_rst_ring (stripe_core_rst_ring),
    .stripe_ring_rst_core (stripe_ring_rst_core),
    .core_reset           (core_reset),
    .ring_reset           (ring_reset),
    .core_reset_ring      (core_reset_ring),
    .ring_reset_core      (ring_reset_core)
  );

  // Link input, decoder, descrambler and parser
  link_rx u_link_rx (
    .clk        (clk),
    .core_reset (core_reset),
    .link_valid (link_valid),
    .link_start (link_start),
    .link_data  (link_data),
    .rx_valid   (rx_valid),
    .rx_start   (rx_start),
    .rx_data    (rx_data)
  );

  rs_decoder u_rs_decoder (
    .clk             (clk),
    .core_reset      (core_reset),
    .rx_valid        (rx_valid),
    .rx_start        (rx_start),
    .rx_data         (rx_data),
    .out_valid       (decoded_valid),
    .out_first       (decoded_first),
    .out_bad         (decoded_bad),
    .out_data        (decoded_data),
    .out_ready       (parser_ready),
    .overrun         (overrun),
    .corrected       (corrected),
    .corrected_count (corrected_count),
    .uncorrectable   (uncorrectable)
  );

  descrambler u_descrambler (
    .clk        (clk),
    .core_reset (core_reset),
    .advance    (parser_ready),
    .in_valid   (decoded_valid),
    .in_first   (decoded_first),
    .in_bad     (decoded_bad),
    .in_data    (decoded_data),
    .out_valid  (clear_valid),
    .out_first  (clear_first),
    .out_bad    (clear_bad),
    .out_data   (clear_data)
  );

  parser u_parser (
    .clk               (clk),
    .core_reset        (core_reset),
    .in_valid          (clear_valid),
    .in_first          (clear_first),
    .in_bad            (clear_bad),
    .in_data           (clear_data),
    .in_ready          (parser_ready),
    .out_valid         (tagged_valid),
    .out_skip          (tagged_skip),
    .out_last          (tagged_last),
    .out_stripe        (tagged_stripe),
    .out_band          (tagged_band),
    .out_addr          (tagged_addr),
    .out_data          (tagged_data),
    .out_ready         (dispatch_ready),
    .dispatch_held     (dispatch_held),
    .desc_read         (desc_read),
    .desc_read_select  (desc_read_select),
    .desc_read_address (desc_read_address),
    .desc_read_data    (desc_read_data),
    .list_ready        (list_ready),
    .list_select       (list_select),
    .list_count        (list_count),
    .list_free         (list_free),
    .list_free_select  (list_free_select),
    .abort             (abort),
    .abort_select      (abort_select),
    .abort_lines       (abort_lines),
    .abort_parts       (abort_parts),
    .abort_open        (abort_open),
    .link_stall        (link_stall),
    .descriptor_error  (descriptor_error),
    .frame_dropped     (frame_dropped)
  );

  dispatcher u_dispatcher (
    .clk             (clk),
    .core_reset      (core_reset),
    .in_valid        (tagged_valid),
    .in_skip         (tagged_skip),
    .in_last         (tagged_last),
    .in_stripe       (tagged_stripe),
    .in_band         (tagged_band),
    .in_addr         (tagged_addr),
    .in_data         (tagged_data),
    .in_ready        (dispatch_ready),
    .held            (dispatch_held),
    .wr_valid        (send_valid),
    .wr_last         (send_last),
    .wr_skip         (send_skip),
    .wr_band         (send_band),
    .wr_addr         (send_addr),
    .wr_data         (send_data),
    .credit          (write_credit),
    .known_read_band (known_read_band)
  );

  // Replay
  timing_generator u_timing_generator (
    .clk               (clk),
    .core_reset        (core_reset),
    .panel_te          (panel_te),
    .te_window         (te_window),
    .list_ready        (list_ready),
    .list_select       (list_select),
    .list_count        (list_count),
    .list_free         (list_free),
    .list_free_select  (list_free_select),
    .desc_read         (desc_read),
    .desc_read_select  (desc_read_select),
    .desc_read_address (desc_read_address),
    .desc_read_data    (desc_read_data),
    .abort             (abort),
    .abort_select      (abort_select),
    .abort_lines       (abort_lines),
    .abort_parts       (abort_parts),
    .abort_open        (abort_open),
    .rq_valid          (request_valid),
    .rq_seam           (request_seam),
    .rq_addr           (request_addr),
    .rq_words          (request_words),
    .rq_credit         (request_credit),
    .part_done         (part_done),
    .known_read_band   (known_read_band),
    .part_valid        (part_valid),
    .part_stripe       (part_stripe),
    .part_words        (part_words),
    .part_line         (part_line),
    .part_col          (part_col),
    .part_ready        (part_ready),
    .frame_done        (frame_done)
  );

  stripe_merge u_stripe_merge (
    .clk         (clk),
    .core_reset  (core_reset),
    .part_valid  (part_valid),
    .part_stripe (part_stripe),
    .part_words  (part_words),
    .part_line   (part_line),
    .part_col    (part_col),
    .part_ready  (part_ready),
    .grant_valid (grant_valid),
    .grant_words (grant_words),
    .out_valid   (stripe_out_valid),
    .out_data    (stripe_out_data),
    .pix_valid   (pix_valid),
    .pix_line    (pix_line),
    .pix_col     (pix_col),
    .pix_data    (pix_data)
  );

  // Registers and the top ring node
  control_registers u_control_registers (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .core_reset_ring  (core_reset_ring),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (top_ring_valid),
    .ring_out_data    (top_ring_data),
    .clk              (clk),
    .core_reset       (core_reset),
    .ring_reset_core  (ring_reset_core),
    .link_stall       (link_stall),
    .overrun          (overrun),
    .corrected        (corrected),
    .corrected_count  (corrected_count),
    .uncorrectable    (uncorrectable),
    .descriptor_error (descriptor_error),
    .frame_dropped    (frame_dropped),
    .frame_done       (frame_done),
    .te_window        (te_window)
  );

  // Stripe 0
  pipe_register #(
    .WIDTH (80)
  ) u_write_tap0 (
    .clk (clk),
    .d   ({send_valid[0], send_last[0], send_skip[0], send_band[1:0], send_addr[10:0], send_data[63:0]}),
    .q   ({write_valid0, write_last0, write_skip0, write_band0, write_addr0, write_data0})
  );

  pipe_register #(
    .WIDTH (23)
  ) u_request_tap0 (
    .clk (clk),
    .d   ({request_valid[0], request_seam[0], request_addr[10:0], request_words[9:0]}),
    .q   ({read_valid0, read_seam0, read_addr0, read_words0})
  );

  pipe_register #(
    .WIDTH (11)
  ) u_grant_tap0 (
    .clk (clk),
    .d   ({grant_valid[0], grant_words}),
    .q   ({grant_valid0, grant_words0})
  );

  pipe_register #(
    .WIDTH (14)
  ) u_status_tap0 (
    .clk (clk),
    .d   ({stripe_write_credit0, stripe_read_credit0, stripe_part_done0}),
    .q   ({write_credit[0], request_credit[0], part_done[11:0]})
  );

  stripe u_stripe0 (
    .clk            (clk),
    .rst_n          (stripe_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (stripe_ring_rst_n),
    .core_rst_ring  (stripe_core_rst_ring),
    .ring_rst_core  (stripe_ring_rst_core),
    .wr_valid       (write_valid0),
    .wr_last        (write_last0),
    .wr_skip        (write_skip0),
    .wr_band        (write_band0),
    .wr_addr        (write_addr0),
    .wr_data        (write_data0),
    .wr_credit      (stripe_write_credit0),
    .part_done      (stripe_part_done0),
    .rq_valid       (read_valid0),
    .rq_seam        (read_seam0),
    .rq_addr        (read_addr0),
    .rq_words       (read_words0),
    .rq_credit      (stripe_read_credit0),
    .grant_valid    (grant_valid0),
    .grant_words    (grant_words0),
    .out_valid      (stripe_out_valid[0]),
    .out_data       (stripe_out_data[95:0]),
    .ring_in_valid  (top_ring_valid),
    .ring_in_data   (top_ring_data),
    .ring_out_valid (stripe_ring_valid[0]),
    .ring_out_data  (stripe_ring_data[7:0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8:0]),
    .scan_out       (scan_out[8:0])
  );

  // Stripe 1
  pipe_register #(
    .WIDTH (80)
  ) u_write_tap1 (
    .clk (clk),
    .d   ({send_valid[1], send_last[1], send_skip[1], send_band[3:2], send_addr[21:11], send_data[127:64]}),
    .q   ({write_valid1, write_last1, write_skip1, write_band1, write_addr1, write_data1})
  );

  pipe_register #(
    .WIDTH (23)
  ) u_request_tap1 (
    .clk (clk),
    .d   ({request_valid[1], request_seam[1], request_addr[21:11], request_words[19:10]}),
    .q   ({read_valid1, read_seam1, read_addr1, read_words1})
  );

  pipe_register #(
    .WIDTH (11)
  ) u_grant_tap1 (
    .clk (clk),
    .d   ({grant_valid[1], grant_words}),
    .q   ({grant_valid1, grant_words1})
  );

  pipe_register #(
    .WIDTH (14)
  ) u_status_tap1 (
    .clk (clk),
    .d   ({stripe_write_credit1, stripe_read_credit1, stripe_part_done1}),
    .q   ({write_credit[1], request_credit[1], part_done[23:12]})
  );

  stripe u_stripe1 (
    .clk            (clk),
    .rst_n          (stripe_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (stripe_ring_rst_n),
    .core_rst_ring  (stripe_core_rst_ring),
    .ring_rst_core  (stripe_ring_rst_core),
    .wr_valid       (write_valid1),
    .wr_last        (write_last1),
    .wr_skip        (write_skip1),
    .wr_band        (write_band1),
    .wr_addr        (write_addr1),
    .wr_data        (write_data1),
    .wr_credit      (stripe_write_credit1),
    .part_done      (stripe_part_done1),
    .rq_valid       (read_valid1),
    .rq_seam        (read_seam1),
    .rq_addr        (read_addr1),
    .rq_words       (read_words1),
    .rq_credit      (stripe_read_credit1),
    .grant_valid    (grant_valid1),
    .grant_words    (grant_words1),
    .out_valid      (stripe_out_valid[1]),
    .out_data       (stripe_out_data[191:96]),
    .ring_in_valid  (stripe_ring_valid[0]),
    .ring_in_data   (stripe_ring_data[7:0]),
    .ring_out_valid (stripe_ring_valid[1]),
    .ring_out_data  (stripe_ring_data[15:8]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:9]),
    .scan_out       (scan_out[17:9])
  );

  // Stripe 2
  pipe_register #(
    .WIDTH (80)
  ) u_write_tap2 (
    .clk (clk),
    .d   ({send_valid[2], send_last[2], send_skip[2], send_band[5:4], send_addr[32:22], send_data[191:128]}),
    .q   ({write_valid2, write_last2, write_skip2, write_band2, write_addr2, write_data2})
  );

  pipe_register #(
    .WIDTH (23)
  ) u_request_tap2 (
    .clk (clk),
    .d   ({request_valid[2], request_seam[2], request_addr[32:22], request_words[29:20]}),
    .q   ({read_valid2, read_seam2, read_addr2, read_words2})
  );

  pipe_register #(
    .WIDTH (11)
  ) u_grant_tap2 (
    .clk (clk),
    .d   ({grant_valid[2], grant_words}),
    .q   ({grant_valid2, grant_words2})
  );

  pipe_register #(
    .WIDTH (14)
  ) u_status_tap2 (
    .clk (clk),
    .d   ({stripe_write_credit2, stripe_read_credit2, stripe_part_done2}),
    .q   ({write_credit[2], request_credit[2], part_done[35:24]})
  );

  stripe u_stripe2 (
    .clk            (clk),
    .rst_n          (stripe_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (stripe_ring_rst_n),
    .core_rst_ring  (stripe_core_rst_ring),
    .ring_rst_core  (stripe_ring_rst_core),
    .wr_valid       (write_valid2),
    .wr_last        (write_last2),
    .wr_skip        (write_skip2),
    .wr_band        (write_band2),
    .wr_addr        (write_addr2),
    .wr_data        (write_data2),
    .wr_credit      (stripe_write_credit2),
    .part_done      (stripe_part_done2),
    .rq_valid       (read_valid2),
    .rq_seam        (read_seam2),
    .rq_addr        (read_addr2),
    .rq_words       (read_words2),
    .rq_credit      (stripe_read_credit2),
    .grant_valid    (grant_valid2),
    .grant_words    (grant_words2),
    .out_valid      (stripe_out_valid[2]),
    .out_data       (stripe_out_data[287:192]),
    .ring_in_valid  (stripe_ring_valid[1]),
    .ring_in_data   (stripe_ring_data[15:8]),
    .ring_out_valid (stripe_ring_valid[2]),
    .ring_out_data  (stripe_ring_data[23:16]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[26:18]),
    .scan_out       (scan_out[26:18])
  );

  // Stripe 3
  pipe_register #(
    .WIDTH (80)
  ) u_write_tap3 (
    .clk (clk),
    .d   ({send_valid[3], send_last[3], send_skip[3], send_band[7:6], send_addr[43:33], send_data[255:192]}),
    .q   ({write_valid3, write_last3, write_skip3, write_band3, write_addr3, write_data3})
  );

  pipe_register #(
    .WIDTH (23)
  ) u_request_tap3 (
    .clk (clk),
    .d   ({request_valid[3], request_seam[3], request_addr[43:33], request_words[39:30]}),
    .q   ({read_valid3, read_seam3, read_addr3, read_words3})
  );

  pipe_register #(
    .WIDTH (11)
  ) u_grant_tap3 (
    .clk (clk),
    .d   ({grant_valid[3], grant_words}),
    .q   ({grant_valid3, grant_words3})
  );

  pipe_register #(
    .WIDTH (14)
  ) u_status_tap3 (
    .clk (clk),
    .d   ({stripe_write_credit3, stripe_read_credit3, stripe_part_done3}),
    .q   ({write_credit[3], request_credit[3], part_done[47:36]})
  );

  stripe u_stripe3 (
    .clk            (clk),
    .rst_n          (stripe_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (stripe_ring_rst_n),
    .core_rst_ring  (stripe_core_rst_ring),
    .ring_rst_core  (stripe_ring_rst_core),
    .wr_valid       (write_valid3),
    .wr_last        (write_last3),
    .wr_skip        (write_skip3),
    .wr_band        (write_band3),
    .wr_addr        (write_addr3),
    .wr_data        (write_data3),
    .wr_credit      (stripe_write_credit3),
    .part_done      (stripe_part_done3),
    .rq_valid       (read_valid3),
    .rq_seam        (read_seam3),
    .rq_addr        (read_addr3),
    .rq_words       (read_words3),
    .rq_credit      (stripe_read_credit3),
    .grant_valid    (grant_valid3),
    .grant_words    (grant_words3),
    .out_valid      (stripe_out_valid[3]),
    .out_data       (stripe_out_data[383:288]),
    .ring_in_valid  (stripe_ring_valid[2]),
    .ring_in_data   (stripe_ring_data[23:16]),
    .ring_out_valid (stripe_ring_valid[3]),
    .ring_out_data  (stripe_ring_data[31:24]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:27]),
    .scan_out       (scan_out[35:27])
  );

  // Tie the top chains until the flow stitches them
  assign scan_out[56:36] = 21'd0;

  // Register the ring output
  always @(posedge ring_clk) begin
    if (ring_reset)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= stripe_ring_valid[3];
  end

  always @(posedge ring_clk) begin
    if (stripe_ring_valid[3])
      ring_out_data <= stripe_ring_data[31:24];
  end

endmodule
