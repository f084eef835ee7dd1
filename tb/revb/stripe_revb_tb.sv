// Revision B directed stripe bench
`timescale 1ns/1ps

module stripe_revb_tb;

  localparam real PERIOD_NS = 0.941176;
  localparam int FILL_WORDS = 320;
  localparam int REQUESTS = 40;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        wr_valid = 1'b0;
  logic        wr_last = 1'b0;
  logic        wr_skip = 1'b0;
  logic [1:0]  wr_band = 2'd0;
  logic [10:0] wr_addr = 11'd0;
  logic [63:0] wr_data = 64'd0;
  logic        wr_credit;
  logic [11:0] part_done;
  logic        rq_valid = 1'b0;
  logic        rq_seam = 1'b0;
  logic [10:0] rq_addr = 11'd0;
  logic [9:0]  rq_words = 10'd0;
  logic        rq_credit;
  logic        grant_valid = 1'b0;
  logic [9:0]  grant_words = 10'd0;
  logic        out_valid;
  logic [95:0] out_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [8:0]  scan_out;

  stripe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_rst_ring  (1'b0),
    .ring_rst_core  (1'b0),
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
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  // Reporting
  longint cycle = 0;
  int errors = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string reason);
    $display("REVB DIRECTED FAIL cycle %0d: %s", cycle, reason);
    $error("%s", reason);
    $finish;
  endtask

  task automatic note(input string message);
    $display("%8.3f us  %s", $realtime / 1000.0, message);
  endtask

  // Band store contents as written
  logic [63:0] stored [0:2047];

  function automatic logic [63:0] fill_word(input int address);
    return {16'(address), 16'hA5C3, 16'(address * 37 + 11), 16'h3C5A};
  endfunction

  // Write credits
  int credits = 8;

  always @(posedge clk) begin
    if (wr_credit)
      credits <= credits + 1;
  end

  task automatic write_word(input int address, input logic [63:0] data);
    while (credits == 0)
      @(negedge clk);
    wr_valid = 1'b1;
    wr_band = 2'd0;
    wr_addr = 11'(address);
    wr_data = data;
    credits = credits - 1;
    stored[address] = data;
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  task automatic wait_credits();
    repeat (1000) begin
      if (credits == 8)
        return;
      @(negedge clk);
    end
    fail("write credits did not return");
  endtask

  // Expected pixel words, one for each two-word request
  logic [95:0] expected [$];
  int received = 0;

  always @(posedge clk) begin
    if (out_valid) begin
      if (expected.size() == 0) begin
        fail($sformatf("pixel word %h with none expected", out_data));
      end else begin
        if (out_data !== expected[0]) begin
          errors++;
          $display("REVB DIRECTED FAIL cycle %0d: pixel word %0d is %h, expected %h",
                   cycle, received, out_data, expected[0]);
        end
        void'(expected.pop_front());
        received <= received + 1;
      end
    end
  end

  task automatic request_pair(input int address);
    rq_valid = 1'b1;
    rq_addr = 11'(address);
    rq_words = 10'd2;
    expected.push_back({stored[address + 1][31:0], stored[address]});
    @(negedge clk);
    rq_valid = 1'b0;
  endtask

  task automatic grant(input int words);
    grant_valid = 1'b1;
    grant_words = 10'(words);
    @(negedge clk);
    grant_valid = 1'b0;
  endtask

  task automatic wait_pixels();
    repeat (2000) begin
      if (expected.size() == 0)
        return;
      @(negedge clk);
    end
    fail($sformatf("%0d pixel words missing", expected.size()));
  endtask

  // Rule activity, read inside the stripe
  wire [4:0] wait_count = dut.u_write_queue.wait_count;
  wire       take_bank = dut.u_write_queue.take_bank;
  wire       refused_now = dut.u_write_queue.refused_now;
  wire [4:0] fifo_level = dut.u_output_fifo.level;
  wire       level_high = dut.u_output_fifo.level_high;
  wire       reads_held = dut.u_replay_sequencer.hold_reads
                          && (dut.u_replay_sequencer.cursor_valid || dut.u_replay_sequencer.start)
                          && dut.u_replay_sequencer.room != 5'd0;
  wire [11:0] write_enable = dut.write_enable;
  wire [7:0]  write_row = dut.write_row;

  int refusals;
  int takeovers;
  int held_reads;
  int longest;
  int highest_level;
  int lowest_level;
  longint take_cycle;
  longint written_cycle;
  bit watching = 1'b0;
  int watched_row;

  always @(posedge clk) begin
    if (watching) begin
      if (refused_now)
        refusals++;
      if (take_bank) begin
        takeovers++;
        take_cycle = cycle;
        if (!level_high || wait_count != 5'd16)
          fail($sformatf("takeover at count %0d, FIFO compare %0d", wait_count, level_high));
      end
      if (reads_held)
        held_reads++;
      if (int'(wait_count) > longest)
        longest = int'(wait_count);
      if (refused_now && int'(fifo_level) > highest_level)
        highest_level = int'(fifo_level);
      if (refused_now && int'(fifo_level) < lowest_level)
        lowest_level = int'(fifo_level);
      if (write_enable[0] && int'(write_row) == watched_row)
        written_cycle = cycle;
    end
  end

  task automatic start_watch(input int row);
    refusals = 0;
    takeovers = 0;
    held_reads = 0;
    longest = 0;
    highest_level = 0;
    lowest_level = 99;
    take_cycle = -1;
    written_cycle = -1;
    watched_row = row;
    watching = 1'b1;
  endtask

  // Read bank 0 in every cycle, the FIFO held near a level, while one write of bank 0 waits. The
  // two-word requests break the interface's rule of a multiple of three words, because no
  // request within it reads one bank in more than two cycles running.
  task automatic hammer(input int level_target, input int write_address, input logic [63:0] data);
    int sent;
    bit granted;
    bit write_sent;
    sent = 0;
    granted = 1'b0;
    write_sent = 1'b0;
    start_watch(write_address / 6);
    while (sent < REQUESTS) begin
      rq_valid = 1'b1;
      rq_addr = 11'(6 * sent);
      rq_words = 10'd2;
      expected.push_back({stored[6 * sent + 1][31:0], stored[6 * sent]});
      sent++;
      if (!granted && int'(fifo_level) >= level_target - 2) begin
        grant_valid = 1'b1;
        grant_words = 10'(REQUESTS);
        granted = 1'b1;
      end
      if (!write_sent && granted && sent > 16) begin
        wr_valid = 1'b1;
        wr_band = 2'd0;
        wr_addr = 11'(write_address);
        wr_data = data;
        credits = credits - 1;
        stored[write_address] = data;
        write_sent = 1'b1;
      end
      @(negedge clk);
      grant_valid = 1'b0;
      wr_valid = 1'b0;
    end
    rq_valid = 1'b0;
    if (!granted)
      fail("the FIFO never reached its level");
    wait_pixels();
    wait_credits();
    watching = 1'b0;
  endtask

  initial begin
    note("stripe reset");
    repeat (4) @(negedge clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    note($sformatf("writing %0d words of band 0", FILL_WORDS));
    for (int address = 0; address < FILL_WORDS; address++)
      write_word(address, fill_word(address));
    wait_credits();

    // Eight or more words: the write takes bank 0 after 16 refusals
    note("bank 0 read every cycle, FIFO at 8 or more words, one write of bank 0 waiting");
    hammer(12, 6 * 50, 64'hFEED_0008_0000_0001);
    note($sformatf("%0d refusals, longest count %0d, FIFO %0d to %0d words, %0d takeovers, %0d reads held, write at cycle %0d after the takeover at %0d",
                   refusals, longest, lowest_level, highest_level, takeovers, held_reads, written_cycle, take_cycle));
    if (takeovers != 1 || held_reads != 1)
      fail("expected exactly one takeover that holds the reads back");
    if (lowest_level < 8)
      fail("the FIFO fell below 8 words while the write waited");
    if (refusals != 17 || longest != 16)
      fail("expected 17 refused cycles, the last one the takeover, and a count of 16");
    if (written_cycle != take_cycle + 1)
      fail("the write did not take its bank in the cycle after the takeover");

    // Seven words: the count stays at 16 and the write waits for the reads to end
    note("bank 0 read every cycle, FIFO at 7 words, one write of bank 0 waiting");
    hammer(7, 6 * 51, 64'hFEED_0007_0000_0002);
    note($sformatf("%0d refusals, longest count %0d, FIFO %0d to %0d words, %0d takeovers, write at cycle %0d",
                   refusals, longest, lowest_level, highest_level, takeovers, written_cycle));
    if (takeovers != 0 || held_reads != 0)
      fail("a takeover at 7 words");
    if (highest_level > 7)
      fail("the FIFO reached 8 words while the write waited, so the case is not at 7");
    if (refusals <= 16 || longest != 16 || written_cycle < 0)
      fail("expected the write to wait past a count of 16 and then be written");

    // Read both writes back
    note("reading both writes back");
    request_pair(6 * 50);
    request_pair(6 * 51);
    grant(2);
    wait_pixels();

    repeat (20) @(negedge clk);
    if (errors != 0)
      fail($sformatf("%0d pixel words wrong", errors));
    note($sformatf("%0d pixel words checked", received));
    $display("REVB DIRECTED PASS");
    $finish;
  end

  initial begin
    #20000;
    fail("watchdog");
  end

endmodule
