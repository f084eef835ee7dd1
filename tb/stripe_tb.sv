// Stripe directed testbench
`timescale 1ns/1ps

module stripe_tb;

  localparam int CREDITS = 8;
  localparam int REQUEST_CREDITS = 2;
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] WRITE_REFUSED = 8'h01;
  localparam logic [7:0] BAND_HOLD = 8'h02;
  localparam logic [31:0] STRIPE_ID = 32'h5354_5250;
  localparam int RING_TIMEOUT = 200;
  localparam int WRITE_CYCLES = 3;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        core_rst_ring;
  logic        ring_rst_core;
  logic        wr_valid;
  logic        wr_last;
  logic        wr_skip;
  logic [1:0]  wr_band;
  logic [10:0] wr_addr;
  logic [63:0] wr_data;
  logic        wr_credit;
  logic [11:0] part_done;
  logic        rq_valid;
  logic        rq_seam;
  logic [10:0] rq_addr;
  logic [9:0]  rq_words;
  logic        rq_credit;
  logic        grant_valid;
  logic [9:0]  grant_words;
  logic        out_valid;
  logic [95:0] out_data;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [8:0]  scan_out;

  stripe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_rst_ring  (core_rst_ring),
    .ring_rst_core  (ring_rst_core),
    .wr_valid       (wr_valid),
    .wr_last        (wr_last),
    .wr_skip        (wr_skip),
    .wr_band        (wr_band),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_credit      (wr_credit),
    .part_done      (part_done),
    .rq_valid       (rq_valid),
    .rq_seam        (rq_seam),
    .rq_addr        (rq_addr),
    .rq_words       (rq_words),
    .rq_credit      (rq_credit),
    .grant_valid    (grant_valid),
    .grant_words    (grant_words),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // Run state
  string test_name;
  real period_ns;
  real ring_period_ns;
  longint cycle;

  // Reporting
  task automatic fail(input string reason);
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    $error("%s", reason);
    $finish;
  endtask

  task automatic note(input string message);
    $display("%10.3f us  %s: %s", $realtime / 1000.0, test_name, message);
  endtask

  // Clocks. The ring clock starts at an offset that never meets a core edge.
  initial begin
    real edge_ns;
    clk = 1'b0;
    edge_ns = 0.0;
    wait (period_ns > 0.0);
    forever begin
      edge_ns = edge_ns + period_ns / 2.0;
      #(edge_ns - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    real edge_ns;
    ring_clk = 1'b0;
    edge_ns = 3.14159;
    wait (ring_period_ns > 0.0);
    forever begin
      #(edge_ns - $realtime);
      ring_clk = ~ring_clk;
      edge_ns = edge_ns + ring_period_ns / 2.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Band store as sent, by band and word address. A write two bands ahead shares its half
  // with the read band, so the read band's words must read back as its own.
  logic [63:0] stored [0:3][0:1439];

  function automatic logic [63:0] word_data(input int band, input int address);
    return {8'hB0 | 8'(band), 8'(address >> 8), 8'(address), 8'h5A, 32'(address * 40503 + band * 977)};
  endfunction

  // Write credits and the parts that they complete. No run reads a bank while a write to it
  // waits, so no write is refused, the queue retires in arrival order and the n-th credit is
  // the n-th word sent.
  int credits;
  bit sent_last [$];
  int parts_done;
  bit check_parts;

  always @(posedge clk) begin
    if (check_parts && part_done !== 12'(parts_done)) begin
      fail($sformatf("part_done %0d, expected %0d", part_done, parts_done));
    end
    if (wr_credit) begin
      if (credits >= CREDITS || sent_last.size() == 0) begin
        fail("wr_credit with no write outstanding");
      end
      credits++;
      if (sent_last.pop_front()) begin
        parts_done++;
      end
    end
  end

  task automatic write_word(input int band, input int address, input bit last);
    while (credits == 0) begin
      @(negedge clk);
    end
    wr_valid = 1'b1;
    wr_last = last;
    wr_skip = 1'b0;
    wr_band = 2'(band);
    wr_addr = 11'(address);
    wr_data = word_data(band, address);
    stored[band][address] = wr_data;
    credits--;
    sent_last.push_back(last);
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  // Write the words of one part, one a cycle as credits allow
  task automatic write_part(input int band, input int first, input int count);
    for (int address = first; address < first + count; address++) begin
      write_word(band, address, address == first + count - 1);
    end
  endtask

  task automatic wait_credits(input int outstanding, input string what);
    repeat (200) begin
      if (CREDITS - credits == outstanding) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("%s: %0d writes outstanding, expected %0d", what, CREDITS - credits, outstanding));
  endtask

  // Check the writes outstanding after a fixed wait
  task automatic expect_outstanding(input int cycles, input int outstanding, input string what);
    repeat (cycles) @(negedge clk);
    if (CREDITS - credits != outstanding) begin
      fail($sformatf("%s: %0d writes outstanding after %0d cycles, expected %0d", what,
                     CREDITS - credits, cycles, outstanding));
    end
  endtask

  // Requests and seams
  int read_band;
  int request_credits;
  logic [95:0] expected [$];

  always @(posedge clk) begin
    if (rq_credit) begin
      request_credits++;
    end
    if (out_valid) begin
      if (expected.size() == 0) begin
        fail($sformatf("pixel word %h with none expected", out_data));
      end
      if (out_data !== expected[0]) begin
        fail($sformatf("pixel word %h, expected %h", out_data, expected[0]));
      end
      void'(expected.pop_front());
    end
  end

  task automatic command(input bit seam, input int address, input int words);
    while (request_credits == 0) begin
      @(negedge clk);
    end
    rq_valid = 1'b1;
    rq_seam = seam;
    rq_addr = 11'(address);
    rq_words = 10'(words);
    request_credits--;
    @(negedge clk);
    rq_valid = 1'b0;
    rq_seam = 1'b0;
  endtask

  task automatic seam();
    command(1'b1, 0, 0);
    read_band = (read_band + 1) % 4;
  endtask

  // Read whole groups of the read band and grant their pixel words
  task automatic read_groups(input int first, input int groups);
    logic [63:0] w0;
    logic [63:0] w1;
    logic [63:0] w2;
    for (int group = 0; group < groups; group++) begin
      w0 = stored[read_band][first + 3 * group];
      w1 = stored[read_band][first + 3 * group + 1];
      w2 = stored[read_band][first + 3 * group + 2];
      expected.push_back({w1[31:0], w0});
      expected.push_back({w2, w1[63:32]});
    end
    command(1'b0, first, 3 * groups);
    grant_valid = 1'b1;
    grant_words = 10'(2 * groups);
    @(negedge clk);
    grant_valid = 1'b0;
  endtask

  task automatic wait_pixels();
    repeat (500) begin
      if (expected.size() == 0 && request_credits == REQUEST_CREDITS) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("%0d pixel words missing", expected.size()));
  endtask

  // Ring packet of six bytes into the stripe's own node, and its return
  logic [7:0] returned [0:5];
  int returned_count;
  longint ring_access_cycle;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      if (returned_count >= 6) begin
        fail("ring packet longer than six bytes");
      end
      returned[returned_count] = ring_out_data;
      returned_count++;
    end
  end

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] data_out, output longint access_cycle);
    logic [7:0] bytes [0:5];
    bytes[0] = {4'b0000, write, 3'd0};
    bytes[1] = address;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
    returned_count = 0;
    for (int index = 0; index < 6; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;

    // Find the access cycle: the node takes the last byte one ring edge after the input register
    // and raises its request on the next, and the access takes the third clk cycle after that
    ring_access_cycle = -1;
    fork
      begin
        repeat (2) @(posedge ring_clk);
        repeat (3) @(posedge clk);
        @(negedge clk);
        ring_access_cycle = cycle;
      end
    join_none
    repeat (RING_TIMEOUT) begin
      if (returned_count == 6) begin
        break;
      end
      @(negedge ring_clk);
    end
    if (returned_count != 6) begin
      fail($sformatf("ring packet to address %h did not return", address));
    end
    if (returned[0] != {2'b01, 2'b00, write, 3'd0} || returned[1] != address) begin
      fail($sformatf("ring packet to address %h returned head %h address %h", address, returned[0],
                     returned[1]));
    end
    data_out = {returned[5], returned[4], returned[3], returned[2]};
    access_cycle = ring_access_cycle;
    if (write && data_out != data) begin
      fail($sformatf("ring write to address %h changed its data to %h", address, data_out));
    end
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] value, input string name);
    logic [31:0] data_out;
    longint access_cycle;
    ring_access(1'b0, address, 32'd0, data_out, access_cycle);
    if (data_out != value) begin
      fail($sformatf("%s reads %h, expected %h", name, data_out, value));
    end
  endtask

  // Reset
  task automatic start_run();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_rst_ring = 1'b1;
    ring_rst_core = 1'b1;
    wr_valid = 1'b0;
    wr_last = 1'b0;
    wr_skip = 1'b0;
    wr_band = 2'd0;
    wr_addr = 11'd0;
    wr_data = 64'd0;
    rq_valid = 1'b0;
    rq_seam = 1'b0;
    rq_addr = 11'd0;
    rq_words = 10'd0;
    grant_valid = 1'b0;
    grant_words = 10'd0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    repeat (8) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    core_rst_ring = 1'b0;
    @(negedge clk);
    ring_rst_core = 1'b0;
    repeat (8) @(negedge ring_clk);
    @(negedge clk);
    credits = CREDITS;
    request_credits = REQUEST_CREDITS;
    parts_done = 0;
    read_band = 0;
    check_parts = 1'b1;
    note("out of reset");
  endtask

  // Held band that starts at word 3: three parts queue in all eight slots behind the band hold,
  // and the band's next words arrive while the last slots still wait to be written
  task automatic run_held();
    start_run();
    note("band 2 held from word 3, eight writes queued");
    write_part(2, 3, 3);
    write_part(2, 6, 3);
    write_word(2, 9, 1'b0);
    write_word(2, 10, 1'b0);
    repeat (20) @(negedge clk);
    wait_credits(8, "band 2 held");

    note("seam to band 1, band 2 released with its next words right behind");
    seam();
    write_word(2, 11, 1'b1);
    write_part(2, 12, 3);
    write_part(2, 15, 3);
    wait_credits(0, "band 2 released");
    repeat (4) @(negedge clk);
    if (parts_done != 5) begin
      fail($sformatf("%0d parts complete, expected 5", parts_done));
    end

    note("seam to band 2, words 3 to 17 read back");
    seam();
    read_groups(3, 5);
    wait_pixels();

    // Band 0 is two ahead of band 2 in the same half. The mark is the row of the word after
    // the last one read, and a row below it takes band 0 at once.
    note("band 2 words 18 to 29 written, 18 to 20 read, mark at row 3");
    write_part(2, 18, 3);
    write_part(2, 21, 3);
    write_part(2, 24, 3);
    write_part(2, 27, 3);
    wait_credits(0, "band 2 words 18 to 29");
    read_groups(18, 1);
    wait_pixels();

    note("band 0 words 12 to 17 below the mark written at once");
    write_part(0, 12, 3);
    write_part(0, 15, 3);
    expect_outstanding(WRITE_CYCLES, 0, "band 0 row 2 below the mark");

    note("band 0 words 18 to 20 and 24 to 26 held at and above the mark");
    write_part(0, 18, 3);
    write_part(0, 24, 3);
    expect_outstanding(20, 6, "band 0 rows 3 and 4 held");

    note("band 2 words 21 to 23 read, mark at row 4, band 0 row 3 written");
    read_groups(21, 1);
    wait_pixels();
    expect_outstanding(WRITE_CYCLES, 3, "band 0 row 3 below the mark");

    note("band 2 words 24 to 26 read back unchanged, band 0 row 4 still held");
    read_groups(24, 1);
    wait_pixels();
    expect_outstanding(20, 3, "band 0 row 4 held");

    note("band 2 words 27 to 29 read, mark at row 5, band 0 row 4 written");
    read_groups(27, 1);
    wait_pixels();
    expect_outstanding(WRITE_CYCLES, 0, "band 0 row 4 below the mark");
    if (parts_done != 13) begin
      fail($sformatf("%0d parts complete, expected 13", parts_done));
    end

    // The next band held in seven slots, and the band after it sent right behind the seam while
    // slot 6 still waits
    note("band 0 held in seven slots");
    write_part(0, 300, 3);
    write_part(0, 303, 3);
    write_word(0, 306, 1'b0);
    repeat (20) @(negedge clk);
    wait_credits(7, "band 0 held");

    note("seam to band 3, band 1 sent right behind");
    seam();
    write_word(0, 307, 1'b0);
    write_word(0, 308, 1'b1);
    write_part(1, 600, 3);
    write_part(1, 603, 3);
    repeat (20) @(negedge clk);
    wait_credits(6, "band 0 released, band 1 held");

    note("seam to band 0, band 0 read back, band 1 released");
    seam();
    read_groups(12, 3);
    read_groups(24, 1);
    wait_pixels();
    read_groups(300, 3);
    wait_pixels();
    wait_credits(0, "band 1 released");
    seam();
    read_groups(600, 2);
    wait_pixels();
    if (parts_done != 18) begin
      fail($sformatf("%0d parts complete, expected 18", parts_done));
    end
  endtask

  // BAND_HOLD read while it counts, from a write whose port cycle is known
  task automatic run_ring();
    logic [31:0] value;
    longint access_cycle;
    longint held_cycle;
    longint written_cycle;
    longint count;
    start_run();
    check_read(ID, STRIPE_ID, "ID");
    check_read(BAND_HOLD, 32'd0, "BAND_HOLD");

    note("one write of band 2 held, BAND_HOLD read while it counts");
    @(negedge clk);
    held_cycle = cycle;
    write_part(2, 0, 1);
    for (int read = 0; read < 4; read++) begin
      ring_access(1'b0, BAND_HOLD, 32'd0, value, access_cycle);

      // The write is in the input register in the next cycle and a queue entry in the one after,
      // and the count of a held cycle is seen two cycles later
      count = access_cycle - held_cycle - 3;
      if (longint'(value) != count) begin
        fail($sformatf("BAND_HOLD reads %0d in core cycle %0d, expected %0d for a write held from cycle %0d",
                       value, access_cycle, count, held_cycle + 2));
      end
      note($sformatf("BAND_HOLD %0d at cycle %0d", value, access_cycle));
    end

    note("BAND_HOLD written while it counts");
    ring_access(1'b1, BAND_HOLD, 32'd1000, value, written_cycle);
    ring_access(1'b0, BAND_HOLD, 32'd0, value, access_cycle);
    count = 1000 + access_cycle - written_cycle - 1;
    if (longint'(value) != count) begin
      fail($sformatf("BAND_HOLD reads %0d at cycle %0d, expected %0d after the write at cycle %0d",
                     value, access_cycle, count, written_cycle));
    end
    check_read(WRITE_REFUSED, 32'd0, "WRITE_REFUSED");

    note("seam to band 1, the held write released");
    seam();
    wait_credits(0, "band 2 released");
    repeat (10) @(negedge clk);
    ring_access(1'b0, BAND_HOLD, 32'd0, value, access_cycle);
    check_read(BAND_HOLD, value, "BAND_HOLD after the release");
    note($sformatf("BAND_HOLD %0d after the release", value));
  endtask

  // Main
  initial begin
    cycle = 0;
    check_parts = 1'b0;
    credits = CREDITS;
    request_credits = REQUEST_CREDITS;
    parts_done = 0;
    read_band = 0;
    returned_count = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "held";
    end
    period_ns = 0.941176;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        fail("bad +period_ns");
      end
    end
    ring_period_ns = 10.0;
    note($sformatf("clk %0.6f ns, ring_clk %0.3f ns", period_ns, ring_period_ns));
    fork
      begin
        #50000.0;
        fail("watchdog");
      end
    join_none

    case (test_name)
      "held": run_held();
      "ring": run_ring();
      default: fail({"unknown test ", test_name});
    endcase

    repeat (50) @(negedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d pixel words missing at the end of the run", expected.size()));
    end
    note($sformatf("%0d parts complete in %0d cycles", parts_done, cycle));
    $display("BENCH PASS");
    $finish;
  end

endmodule
