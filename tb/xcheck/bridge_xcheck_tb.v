// Four-state reset testbench
`timescale 1ns/1ps

module bridge_xcheck_tb;

  localparam real CLK_HALF_NS = 0.470588;
  localparam real RESET_NS = 80.0;
  localparam TOP_ID = 32'h4252_4431;
  localparam STRIPE_ID = 32'h5354_5250;
  localparam LINK_WORDS = 96;
  localparam LINK_FILE_WORDS = 32768;
  localparam RING_TIMEOUT = 200;

  reg         clk = 1'b0;
  reg         ring_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg         link_valid = 1'b0;
  reg         link_start = 1'b0;
  reg  [63:0] link_data = 64'd0;
  reg         panel_te = 1'b0;
  reg         ring_in_valid = 1'b0;
  reg  [7:0]  ring_in_data = 8'd0;
  wire        pix_valid;
  wire [10:0] pix_line;
  wire [10:0] pix_col;
  wire [95:0] pix_data;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;
  wire [56:0] scan_out;

  bridge dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .link_valid    (link_valid),
    .link_start    (link_start),
    .link_data     (link_data),
    .pix_valid     (pix_valid),
    .pix_line      (pix_line),
    .pix_col       (pix_col),
    .pix_data      (pix_data),
    .panel_te      (panel_te),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_in       (57'd0),
    .scan_out      (scan_out)
  );

  // Clocks, the ring offset so that its edges never meet a core edge
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #3.14159;
    forever begin
      ring_clk = ~ring_clk;
      #5.0;
    end
  end

  // Unknown output monitors
  reg     checking = 1'b0;
  integer samples = 0;
  integer unknowns = 0;
  integer failures = 0;

  localparam SIGNALS = 26;
  reg [8*24-1:0] signal_name [0:SIGNALS-1];
  integer signal_unknowns [0:SIGNALS-1];
  integer signal;

  initial begin
    for (signal = 0; signal < SIGNALS; signal = signal + 1) begin
      signal_name[signal] = "";
      signal_unknowns[signal] = 0;
    end
  end

  task check_bits(input integer index, input [8*24-1:0] name, input [127:0] value,
                  input integer width);
    reg [127:0] mask;
    begin
      mask = (128'd1 << width) - 128'd1;
      signal_name[index] = name;
      samples = samples + 1;
      if (^(value & mask) === 1'bx) begin
        unknowns = unknowns + 1;
        if (signal_unknowns[index] == 0)
          $display("xcheck: %0.1f ns: %0s is unknown", $realtime, name);
        signal_unknowns[index] = signal_unknowns[index] + 1;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_bits(0, "pix_valid", pix_valid, 1);
      if (pix_valid === 1'b1) begin
        check_bits(1, "pix_line", pix_line, 11);
        check_bits(2, "pix_col", pix_col, 11);
        check_bits(3, "pix_data", pix_data, 96);
      end
      check_bits(4, "u_stripe0.wr_credit", dut.u_stripe0.wr_credit, 1);
      check_bits(5, "u_stripe1.wr_credit", dut.u_stripe1.wr_credit, 1);
      check_bits(6, "u_stripe2.wr_credit", dut.u_stripe2.wr_credit, 1);
      check_bits(7, "u_stripe3.wr_credit", dut.u_stripe3.wr_credit, 1);
      check_bits(8, "u_stripe0.part_done", dut.u_stripe0.part_done, 12);
      check_bits(9, "u_stripe1.part_done", dut.u_stripe1.part_done, 12);
      check_bits(10, "u_stripe2.part_done", dut.u_stripe2.part_done, 12);
      check_bits(11, "u_stripe3.part_done", dut.u_stripe3.part_done, 12);
      check_bits(12, "u_stripe0.rq_credit", dut.u_stripe0.rq_credit, 1);
      check_bits(13, "u_stripe1.rq_credit", dut.u_stripe1.rq_credit, 1);
      check_bits(14, "u_stripe2.rq_credit", dut.u_stripe2.rq_credit, 1);
      check_bits(15, "u_stripe3.rq_credit", dut.u_stripe3.rq_credit, 1);
      check_bits(16, "u_stripe0.out_valid", dut.u_stripe0.out_valid, 1);
      check_bits(17, "u_stripe1.out_valid", dut.u_stripe1.out_valid, 1);
      check_bits(18, "u_stripe2.out_valid", dut.u_stripe2.out_valid, 1);
      check_bits(19, "u_stripe3.out_valid", dut.u_stripe3.out_valid, 1);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      check_bits(20, "ring_out_valid", ring_out_valid, 1);
      if (ring_out_valid === 1'b1)
        check_bits(21, "ring_out_data", ring_out_data, 8);
      check_bits(22, "u_stripe0.ring_out_valid", dut.u_stripe0.ring_out_valid, 1);
      check_bits(23, "u_stripe1.ring_out_valid", dut.u_stripe1.ring_out_valid, 1);
      check_bits(24, "u_stripe2.ring_out_valid", dut.u_stripe2.ring_out_valid, 1);
      check_bits(25, "u_stripe3.ring_out_valid", dut.u_stripe3.ring_out_valid, 1);
    end
  end

  // Ring read of one register
  task ring_read(input [2:0] hop, input [7:0] address, input [31:0] expected);
    reg [7:0] packet [0:5];
    reg [7:0] returned [0:5];
    integer count;
    integer waited;
    integer i;
    begin
      packet[0] = {5'd0, hop};
      packet[1] = address;
      packet[2] = 8'd0;
      packet[3] = 8'd0;
      packet[4] = 8'd0;
      packet[5] = 8'd0;
      for (i = 0; i < 6; i = i + 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = packet[i];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'd0;
      count = 0;
      waited = 0;
      while (count < 6 && waited < RING_TIMEOUT) begin
        if (ring_out_valid === 1'b1) begin
          returned[count] = ring_out_data;
          count = count + 1;
        end
        waited = waited + 1;
        @(negedge ring_clk);
      end
      if (count < 6) begin
        $display("xcheck: ring read hop %0d address %h: %0d bytes returned: FAIL", hop, address,
                 count);
        failures = failures + 1;
      end else if (returned[0] !== 8'h40 || {returned[5], returned[4], returned[3], returned[2]} !== expected) begin
        $display("xcheck: ring read hop %0d address %h: head %h data %h, expected %h: FAIL", hop,
                 address, returned[0], {returned[5], returned[4], returned[3], returned[2]},
                 expected);
        failures = failures + 1;
      end else begin
        $display("xcheck: ring read hop %0d address %h: %h", hop, address, expected);
      end
    end
  endtask

  // Link words of the narrow bench case
  reg [31:0] case_size [0:3];
  reg [65:0] link_words [0:LINK_FILE_WORDS-1];
  integer word;

  initial begin
    $display("xcheck: flip-flops start unknown, both resets low for %0.1f ns", RESET_NS);

    // Read the start of the link stream
    case_size[0] = 32'bx;
    $readmemh("tests/cases/narrow/size.hex", case_size);
    if (^case_size[0] === 1'bx || case_size[0] < LINK_WORDS || case_size[0] > LINK_FILE_WORDS) begin
      $display("xcheck: cannot read tests/cases/narrow/size.hex");
      $display("XCHECK FAIL");
      $finish;
    end
    for (word = 0; word < LINK_WORDS; word = word + 1)
      link_words[word] = {66{1'bx}};
    $readmemh("tests/cases/narrow/link.hex", link_words, 0, case_size[0] - 1);
    if (^link_words[LINK_WORDS - 1] === 1'bx) begin
      $display("xcheck: cannot read tests/cases/narrow/link.hex");
      $display("XCHECK FAIL");
      $finish;
    end

    // Hold both resets for their minimum length, then check every sample
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: %0.1f ns: resets released, checking outputs", $realtime);

    // Idle until the ring is served again
    repeat (20) @(negedge ring_clk);
    $display("xcheck: %0.1f ns: idle done, %0d samples", $realtime, samples);

    // One ring read of the top and one of a stripe
    ring_read(3'd0, 8'h00, TOP_ID);
    ring_read(3'd1, 8'h00, STRIPE_ID);

    // One short link transfer
    for (word = 0; word < LINK_WORDS; word = word + 1) begin
      @(negedge clk);
      link_valid = link_words[word][65];
      link_start = link_words[word][64];
      link_data = link_words[word][63:0];
    end
    @(negedge clk);
    link_valid = 1'b0;
    link_start = 1'b0;
    link_data = 64'd0;
    $display("xcheck: %0.1f ns: %0d link words sent", $realtime, LINK_WORDS);

    // Idle while the words drain into the stripes
    repeat (300) @(negedge clk);
    ring_read(3'd0, 8'h00, TOP_ID);

    // Report each output that was ever unknown
    for (signal = 0; signal < SIGNALS; signal = signal + 1) begin
      if (signal_unknowns[signal] > 0)
        $display("xcheck: %0s unknown in %0d samples", signal_name[signal],
                 signal_unknowns[signal]);
    end
    $display("xcheck: %0d samples of %0d outputs, %0d judged unknown", samples, SIGNALS, unknowns);
    if (unknowns > 0 || failures > 0)
      $display("XCHECK FAIL: %0d unknown samples, %0d failed reads", unknowns, failures);
    else
      $display("XCHECK PASS: %0d samples", samples);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000;
    $display("xcheck: watchdog at %0.1f ns", $realtime);
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
