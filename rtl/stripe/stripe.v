// Band store stripe
module stripe #(
  parameter OUT_FIFO_DEPTH = 24
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        core_rst_ring,
  input  wire        ring_rst_core,
  input  wire        wr_valid,
  input  wire        wr_last,
  input  wire        wr_skip,
  input  wire [1:0]  wr_band,
  input  wire [10:0] wr_addr,
  input  wire [63:0] wr_data,
  output wire        wr_credit,
  output wire [11:0] part_done,
  input  wire        rq_valid,
  input  wire        rq_seam,
  input  wire [10:0] rq_addr,
  input  wire [9:0]  rq_words,
  output wire        rq_credit,
  input  wire        grant_valid,
  input  wire [9:0]  grant_words,
  output wire        out_valid,
  output wire [95:0] out_data,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output wire        ring_out_valid,
  output wire [7:0]  ring_out_data,
  // Scan chains are stitched by the flow after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        scan_en,
  input  wire [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [8:0]  scan_out
);

  reg         core_reset;
  reg         ring_reset;
  reg         core_reset_ring;
  reg         ring_reset_core;

  reg         write_valid;
  reg         write_last;
  reg         write_skip;
  reg  [1:0]  write_band;
  reg  [10:0] write_address;
  reg  [63:0] write_word;

  reg         request_valid;
  reg         request_seam;
  reg  [10:0] request_address;
  reg  [9:0]  request_words;

  reg         grant_valid_in;
  reg  [9:0]  grant_words_in;

  reg         ring_valid_in;
  reg  [7:0]  ring_data_in;

  wire [1:0]        read_band;
  wire [7:0]        read_mark;
  wire              seam;
  wire [11:0]       read_enable;
  wire [7:0]        read_row;
  wire [7:0]        read_row_next;
  wire [5:0]        read_on_next_row;
  wire [11:0]       write_enable;
  wire [7:0]        write_row;
  wire [63:0]       write_data;
  wire [12*64-1:0]  read_data;
  wire              data_valid;
  wire              data_pair;
  wire [11:0]       data_first;
  wire [11:0]       data_second;
  wire              word_sent;
  wire              refused;
  wire              band_hold;

  wire              access;
  wire              access_write;
  wire [7:0]        access_address;
  wire [31:0]       access_write_data;
  wire [31:0]       access_read_data;

  // Reset tree, second stage
  always @(posedge clk) begin
    core_reset <= !rst_n;
    ring_reset_core <= ring_rst_core;
  end

  always @(posedge ring_clk) begin
    ring_reset <= !ring_rst_n;
    core_reset_ring <= core_rst_ring;
  end

  // Register inputs at the edge
  always @(posedge clk) begin
    if (core_reset) begin
      write_valid <= 1'b0;
      request_valid <= 1'b0;
      grant_valid_in <= 1'b0;
    end else begin
      write_valid <= wr_valid;
      request_valid <= rq_valid;
      grant_valid_in <= grant_valid;
    end
  end

  // Load the data registers without an enable, so that each port sees one flop and no clock gate
  always @(posedge clk) begin
    write_last <= wr_last;
    write_skip <= wr_skip;
    write_band <= wr_band;
    write_address <= wr_addr;
    write_word <= wr_data;
    request_seam <= rq_seam;
    request_address <= rq_addr;
    request_words <= rq_words;
    grant_words_in <= grant_words;
  end

  always @(posedge ring_clk) begin
    if (ring_reset)
      ring_valid_in <= 1'b0;
    else
      ring_valid_in <= ring_in_valid;
  end

  always @(posedge ring_clk) begin
    ring_data_in <= ring_in_data;
  end

  // Write side
  write_queue u_write_queue (
    .clk          (clk),
    .reset        (core_reset),
    .in_valid     (write_valid),
    .in_last      (write_last),
    .in_skip      (write_skip),
    .in_band      (write_band),
    .in_address   (write_address),
    .in_data      (write_word),
    .read_band    (read_band),
    .read_mark    (read_mark),
    .seam         (seam),
    .bank_busy    (read_enable),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data),
    .credit       (wr_credit),
    .part_done    (part_done),
    .refused      (refused),
    .band_hold    (band_hold)
  );

  // Read side
  replay_sequencer #(
    .OUT_FIFO_DEPTH (OUT_FIFO_DEPTH)
  ) u_replay_sequencer (
    .clk              (clk),
    .reset            (core_reset),
    .in_valid         (request_valid),
    .in_seam          (request_seam),
    .in_address       (request_address),
    .in_words         (request_words),
    .word_sent        (word_sent),
    .read_band        (read_band),
    .read_mark        (read_mark),
    .seam             (seam),
    .credit           (rq_credit),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_row_next    (read_row_next),
    .read_on_next_row (read_on_next_row),
    .data_valid       (data_valid),
    .data_pair        (data_pair),
    .data_first       (data_first),
    .data_second      (data_second)
  );

  bank_array u_bank_array (
    .clk              (clk),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_row_next    (read_row_next),
    .read_on_next_row (read_on_next_row),
    .write_enable     (write_enable),
    .write_row        (write_row),
    .write_data       (write_data),
    .read_data        (read_data)
  );

  output_fifo #(
    .OUT_FIFO_DEPTH (OUT_FIFO_DEPTH)
  ) u_output_fifo (
    .clk         (clk),
    .reset       (core_reset),
    .read_data   (read_data),
    .data_valid  (data_valid),
    .data_pair   (data_pair),
    .data_first  (data_first),
    .data_second (data_second),
    .grant_valid (grant_valid_in),
    .grant_words (grant_words_in),
    .word_sent   (word_sent),
    .out_valid   (out_valid),
    .out_data    (out_data)
  );

  // Register ring
  ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .core_reset_ring   (core_reset_ring),
    .in_valid          (ring_valid_in),
    .in_data           (ring_data_in),
    .out_valid         (ring_out_valid),
    .out_data          (ring_out_data),
    .clk               (clk),
    .core_reset        (core_reset),
    .ring_reset_core   (ring_reset_core),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  stripe_registers #(
    .OUT_FIFO_DEPTH (OUT_FIFO_DEPTH)
  ) u_stripe_registers (
    .clk               (clk),
    .reset             (core_reset),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .refused           (refused),
    .band_hold         (band_hold)
  );

  assign scan_out = 9'd0;

endmodule
