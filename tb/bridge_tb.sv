// Bridge top-level testbench
`timescale 1ns/1ps

module bridge_tb;

  localparam int LINK_DEPTH = 262144;
  localparam int EXPECT_DEPTH = 262144;
  localparam int FRAME_DEPTH = 128;
  localparam int SEGMENT_DEPTH = 64;

  // Top registers
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] TE_WINDOW = 8'h01;
  localparam logic [7:0] LINK_STALL = 8'h02;
  localparam logic [7:0] OVERRUN = 8'h03;
  localparam logic [7:0] CORRECTED = 8'h04;
  localparam logic [7:0] UNCORRECTABLE = 8'h05;
  localparam logic [7:0] DESCRIPTOR_ERRORS = 8'h06;
  localparam logic [7:0] FRAMES_DROPPED = 8'h07;
  localparam logic [7:0] FRAMES_DONE = 8'h08;

  // Stripe registers
  localparam logic [7:0] WRITE_REFUSED = 8'h01;
  localparam logic [7:0] BAND_HOLD = 8'h02;
  localparam logic [7:0] FIFO_DEPTH = 8'h03;

  localparam logic [31:0] TOP_ID = 32'h4252_4431;
  localparam logic [31:0] STRIPE_ID = 32'h5354_5250;
  localparam logic [31:0] TE_WINDOW_RESET = 32'd61440;
  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;
  localparam longint LINK_LINE_CYCLES = 3200;
  localparam int RING_TIMEOUT = 400;
  localparam longint FULL_LINE_LIMIT = 1935;
  localparam logic [31:0] LONG_WINDOW = 32'h0011_0000;
  localparam logic [31:0] ODD_WINDOW = 32'h0002_0001;

  // Ports
  logic clk;
  logic rst_n;
  logic link_valid;
  logic link_start;
  logic [63:0] link_data;
  logic pix_valid;
  logic [10:0] pix_line;
  logic [10:0] pix_col;
  logic [95:0] pix_data;
  logic panel_te;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic [56:0] scan_in;
  logic [56:0] scan_out;

  bridge dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_valid     (link_valid),
    .link_start     (link_start),
    .link_data      (link_data),
    .pix_valid      (pix_valid),
    .pix_line       (pix_line),
    .pix_col        (pix_col),
    .pix_data       (pix_data),
    .panel_te       (panel_te),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Case files
  string test_name;
  string case_dir;
  logic [67:0] link_mem [0:LINK_DEPTH-1];
  logic [119:0] expect_mem [0:EXPECT_DEPTH-1];
  logic [95:0] frame_mem [0:FRAME_DEPTH-1];
  logic [287:0] segment_mem [0:SEGMENT_DEPTH-1];
  logic [31:0] size_mem [0:3];
  int link_count;
  int expect_count;
  int segment_count;
  int frame_count;

  // Run state
  real period_ns;
  real ring_period_ns;
  real watchdog_ns;
  longint cycle;
  longint ring_cycle;
  bit checking;
  bit link_stop;
  int link_sent;
  int score_frame;
  int score_position;
  int score_open;
  int score_words;
  int stripe_words [0:3];
  longint last_pix_cycle;
  bit pix_quiet;
  bit tear_check;
  longint panel_blank;
  longint panel_line;
  longint te_cycle;
  int te_count;
  longint frame_anchor [0:FRAME_DEPTH-1];
  logic [7:0] rx_bytes [0:5];
  int rx_count;
  bit ring_check;
  bit ring_expect;
  bit ring_quiet;
  bit ring_resetting;
  bit ring_dropped;
  bit core_reset_window;
  bit core_reset_touched;
  longint core_release_ring_cycle;
  bit ring_reset_active;
  bit random_stop;
  longint packet_start_cycle;
  longint packet_end_cycle;
  int round_trip;
  bit score_collect;
  bit score_broken;
  string score_problem;
  int frame_words [0:FRAME_DEPTH-1];
  int case_failures;
  string case_failed;
  int span_first_frame;
  int span_frame;
  int span_line;
  int span_next_col;
  longint span_start;
  longint span_largest;
  int span_lines;

  // Reporting
  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  task automatic note(input string message);
    $display("%10.3f us  %s: %s", $realtime / 1000.0, test_name, message);
  endtask

  // Clocks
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

  // Start the ring clock at an offset that never meets a core edge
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

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Case file access
  function automatic int segment_field(input int segment, input int field);
    return int'(segment_mem[segment][287 - 32 * field -: 32]);
  endfunction

  function automatic int frame_first(input int frame);
    return int'(frame_mem[frame][95:64]);
  endfunction

  function automatic int frame_allowed(input int frame);
    return int'(frame_mem[frame][63:32]);
  endfunction

  function automatic int frame_required(input int frame);
    return int'(frame_mem[frame][31:0]);
  endfunction

  function automatic int segment_frames_end(input int segment);
    return segment_field(segment, 2) + segment_field(segment, 3);
  endfunction

  task automatic load_case();
    case_dir = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < 4; i++) begin
      size_mem[i] = ALL_ONES;
    end
    $readmemh({case_dir, "size.hex"}, size_mem);
    if (size_mem[3] == ALL_ONES) begin
      fail({"case files missing in ", case_dir});
    end
    link_count = int'(size_mem[0]);
    expect_count = int'(size_mem[1]);
    segment_count = int'(size_mem[2]);
    frame_count = int'(size_mem[3]);
    if (link_count > LINK_DEPTH || expect_count > EXPECT_DEPTH
        || segment_count > SEGMENT_DEPTH || frame_count > FRAME_DEPTH) begin
      fail({"case too large for the bench memories: ", case_dir});
    end
    $readmemh({case_dir, "link.hex"}, link_mem, 0, link_count - 1);
    if (expect_count > 0) begin
      $readmemh({case_dir, "expect.hex"}, expect_mem, 0, expect_count - 1);
    end
    $readmemh({case_dir, "frame.hex"}, frame_mem, 0, frame_count - 1);
    $readmemh({case_dir, "segment.hex"}, segment_mem, 0, segment_count - 1);
    note($sformatf("%0d link cycles, %0d pixel words, %0d frames", link_count, expect_count,
                   frame_count));
  endtask

  // Link driver
  task automatic link_idle();
    link_valid = 1'b0;
    link_start = 1'b0;
    link_data = 64'd0;
  endtask

  task automatic send_cycles(input int first, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      if (link_stop) begin
        return;
      end
      link_valid = link_mem[first + i][65];
      link_start = link_mem[first + i][64];
      link_data = link_mem[first + i][63:0];
      link_sent = i + 1;
    end
    @(negedge clk);
    if (!link_stop) begin
      link_idle();
    end
  endtask

  // Frames are listed with the segment in which they end
  task automatic open_frames(input int segment);
    if (segment >= segment_count) begin
      fail($sformatf("segment %0d missing from the case", segment));
    end
    if (segment_frames_end(segment) > score_open) begin
      score_open = segment_frames_end(segment);
    end
  endtask

  task automatic send_segment(input int segment);
    open_frames(segment);
    link_stop = 1'b0;
    link_sent = 0;
    send_cycles(segment_field(segment, 0), segment_field(segment, 1));
  endtask

  // Drive start words that the link must ignore until the end of a core reset
  task automatic ignored_link_words(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      link_valid = 1'b1;
      link_start = 1'b1;
      link_data = {$urandom, $urandom};
    end
  endtask

  // Scoreboard
  task automatic score_mismatch(input string reason);
    if (!score_collect) begin
      fail(reason);
    end
    score_broken = 1'b1;
    score_problem = reason;
  endtask

  task automatic score_word(input logic [10:0] line, input logic [10:0] col,
                            input logic [95:0] data);
    int frame;
    int position;
    logic [119:0] seen;
    logic [119:0] wanted;
    longint deadline;
    int next_frame;
    frame = score_frame;
    position = score_position;
    seen = {2'b00, line, col, data};
    last_pix_cycle = cycle;
    forever begin
      if (frame >= score_open) begin
        score_mismatch($sformatf("pixel word not expected: line %0d col %0d data %h", line, col,
                                 data));
        return;
      end
      if (position < frame_allowed(frame)
          && expect_mem[frame_first(frame) + position] == seen) begin
        break;
      end

      // A case run goes on at the next frame that starts with this word, so a lost frame or a
      // lost tail shows as missing words
      if (position < frame_required(frame) && score_collect) begin
        next_frame = frame + 1;
        while (next_frame < score_open
               && !(frame_allowed(next_frame) > 0 && expect_mem[frame_first(next_frame)] == seen)) begin
          next_frame++;
        end
        if (next_frame < score_open) begin
          frame = next_frame;
          position = 0;
          break;
        end
      end
      if (position < frame_required(frame)) begin
        wanted = expect_mem[frame_first(frame) + position];
        score_mismatch($sformatf("pixel word %0d of frame %0d: line %0d col %0d data %h, expected line %0d col %0d data %h",
                                 position, frame, line, col, data, wanted[117:107],
                                 wanted[106:96], wanted[95:0]));
        return;
      end
      frame++;
      position = 0;
    end
    if (position == 0) begin
      frame_anchor[frame] = te_cycle;
    end

    // The panel scans line L from its frame's tearing pulse plus the blanking plus L line times,
    // left to right over one line time. Runs that keep the host rule check that every word
    // arrives before its first pixel is scanned, taking the latest pulse before the frame's
    // first word as the frame's pulse.
    if (tear_check) begin
      deadline = frame_anchor[frame] + panel_blank + longint'(line) * panel_line
                 + longint'(col) * panel_line / 1920;
      if (cycle >= deadline) begin
        fail($sformatf("line %0d col %0d replayed at cycle %0d, the panel scanned it at cycle %0d",
                       line, col, cycle, deadline));
      end
    end
    time_full_line(frame, line, col);
    score_frame = frame;
    score_position = position + 1;
    frame_words[frame] = position + 1;
    score_words++;
    stripe_words[int'(col) / 480]++;
  endtask

  // Time every full-width line from its first to its last pixel word. Lines of frames from
  // span_first_frame on must take at most FULL_LINE_LIMIT cycles, because all four parts wait.
  task automatic time_full_line(input int frame, input logic [10:0] line, input logic [10:0] col);
    longint span;
    if (col == 11'd0) begin
      span_frame = frame;
      span_line = int'(line);
      span_start = cycle;
      span_next_col = 0;
    end
    if (frame != span_frame || int'(line) != span_line || int'(col) != span_next_col) begin
      span_line = -1;
      return;
    end
    span_next_col++;
    if (col != 11'd1919) begin
      return;
    end
    span = cycle - span_start + 1;
    span_line = -1;
    if (span_first_frame < 0 || frame < span_first_frame) begin
      note($sformatf("line %0d of frame %0d on the bus in %0d cycles, not judged", line, frame,
                     span));
      return;
    end
    note($sformatf("line %0d of frame %0d on the bus in %0d cycles", line, frame, span));
    if (span > FULL_LINE_LIMIT) begin
      fail($sformatf("line %0d of frame %0d took %0d cycles on the bus, limit %0d", line, frame,
                     span, FULL_LINE_LIMIT));
    end
    span_lines++;
    if (span > span_largest) begin
      span_largest = span;
    end
  endtask

  always @(negedge clk) begin
    if (checking && pix_valid) begin
      if (pix_quiet) begin
        fail("pix_valid during a core reset");
      end
      if (score_broken) begin
        last_pix_cycle = cycle;
      end else begin
        score_word(pix_line, pix_col, pix_data);
      end
    end
  end

  function automatic bit frames_satisfied(input int limit);
    for (int frame = score_frame; frame < limit; frame++) begin
      if (frame == score_frame && score_position < frame_required(frame)) begin
        return 1'b0;
      end
      if (frame > score_frame && frame_required(frame) > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit frame_output_seen(input int frame);
    return score_frame > frame || (score_frame == frame && score_position > 0);
  endfunction

  // Abandon the open frames at a core reset
  task automatic abort_frames();
    score_frame = score_open;
    score_position = 0;
  endtask

  task automatic wait_replay(input int limit, input longint timeout_cycles);
    longint start;
    start = cycle;
    forever begin
      @(negedge clk);
      if (frames_satisfied(limit) && cycle - last_pix_cycle > 200 && cycle - start > 200) begin
        break;
      end
      if (cycle - start > timeout_cycles) begin
        for (int frame = score_frame; frame < limit; frame++) begin
          if (!frames_satisfied(frame + 1)) begin
            fail($sformatf("frame %0d: %0d of %0d pixel words replayed after %0d cycles",
                           frame, frame == score_frame ? score_position : 0, frame_required(frame),
                           timeout_cycles));
          end
        end
        fail("replay did not go quiet");
      end
    end
  endtask

  // Panel tearing pulse, four core cycles high
  task automatic te_pulse();
    @(negedge clk);
    panel_te = 1'b1;
    te_cycle = cycle + 1;
    te_count++;
    repeat (4) @(negedge clk);
    panel_te = 1'b0;
  endtask

  // Ring monitor
  always @(negedge ring_clk) begin
    if (ring_check && !ring_resetting) begin
      if (ring_out_valid) begin
        if (ring_quiet) begin
          fail("ring output during a ring reset or from a dropped packet");
        end
        if (!ring_expect) begin
          fail($sformatf("ring byte %h not expected", ring_out_data));
        end
        if (rx_count < 6) begin
          rx_bytes[rx_count] = ring_out_data;
        end
        rx_count++;
        if (rx_count > 6) begin
          fail("ring packet longer than six bytes");
        end
      end else if (rx_count > 0 && rx_count < 6) begin
        fail($sformatf("ring packet of %0d bytes", rx_count));
      end
    end
  end

  // Ring packet: six bytes in, wait for the same packet at ring_out
  task automatic ring_packet(input logic [2:0] hop, input bit write, input logic [7:0] address,
                             input logic [31:0] data, output logic [7:0] head,
                             output logic [7:0] address_out, output logic [31:0] data_out,
                             output bit returned);
    logic [7:0] bytes [0:5];
    bytes[0] = {4'b0000, write, hop};
    bytes[1] = address;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
    rx_count = 0;
    ring_quiet = 1'b0;
    ring_dropped = 1'b0;
    ring_expect = 1'b1;
    returned = 1'b0;
    core_reset_touched = core_reset_window;
    packet_start_cycle = cycle;
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      if (ring_dropped) begin
        break;
      end
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      core_reset_touched |= core_reset_window;
    end
    @(negedge ring_clk);
    if (!ring_dropped) begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'd0;
    end
    for (int wait_cycles = 0; wait_cycles < RING_TIMEOUT; wait_cycles++) begin
      core_reset_touched |= core_reset_window;
      if (ring_dropped) begin
        break;
      end
      if (rx_count >= 6) begin
        returned = 1'b1;
        break;
      end
      @(negedge ring_clk);
    end
    ring_expect = 1'b0;
    packet_end_cycle = cycle;
    if (!returned && !ring_dropped) begin
      fail($sformatf("ring packet hop %0d address %h did not return", hop, address));
    end
    head = rx_bytes[0];
    address_out = rx_bytes[1];
    data_out = {rx_bytes[5], rx_bytes[4], rx_bytes[3], rx_bytes[2]};
  endtask

  function automatic string packet_text(input logic [2:0] hop, input bit write,
                                        input logic [7:0] address);
    return $sformatf("%s hop %0d address %h", write ? "write" : "read", hop, address);
  endfunction

  // Served access: done set, hop 0, address kept, write data kept
  task automatic ring_access(input logic [2:0] hop, input bit write, input logic [7:0] address,
                             input logic [31:0] data, output logic [31:0] data_out);
    logic [7:0] head;
    logic [7:0] address_out;
    bit returned;
    ring_packet(hop, write, address, data, head, address_out, data_out, returned);
    if (head[7] || !head[6] || head[2:0] != 3'd0 || head[3] != write || address_out != address) begin
      fail($sformatf("%s returned head %h address %h", packet_text(hop, write, address), head,
                     address_out));
    end
    if (write && data_out != data) begin
      fail($sformatf("%s changed its data to %h", packet_text(hop, write, address), data_out));
    end
  endtask

  task automatic ring_read(input logic [2:0] hop, input logic [7:0] address,
                           output logic [31:0] value);
    ring_access(hop, 1'b0, address, 32'hC0DE_0000 | 32'(address), value);
  endtask

  task automatic ring_write(input logic [2:0] hop, input logic [7:0] address,
                            input logic [31:0] value);
    logic [31:0] unused;
    ring_access(hop, 1'b1, address, value, unused);
  endtask

  task automatic check_read(input logic [2:0] hop, input logic [7:0] address,
                            input logic [31:0] expected, input string name);
    logic [31:0] value;
    ring_read(hop, address, value);
    if (value != expected) begin
      fail($sformatf("%s (hop %0d address %h) reads %h, expected %h", name, hop, address, value,
                     expected));
    end
  endtask

  // Packet that a node in core reset must return with error and its data untouched
  task automatic ring_refused(input logic [2:0] hop, input bit write, input logic [7:0] address,
                              input logic [31:0] data);
    logic [7:0] head;
    logic [7:0] address_out;
    logic [31:0] data_out;
    bit returned;
    ring_packet(hop, write, address, data, head, address_out, data_out, returned);
    if (!head[7] || head[6] || head[2:0] != 3'd0 || address_out != address || data_out != data) begin
      fail($sformatf("%s during core reset returned head %h address %h data %h",
                     packet_text(hop, write, address), head, address_out, data_out));
    end
  endtask

  // Counters against the model's figures for a range of segments
  task automatic check_counters(input int first, input int last);
    string names [0:4];
    logic [7:0] addresses [0:4];
    int expected;
    names = '{"CORRECTED", "UNCORRECTABLE", "DESCRIPTOR_ERRORS", "FRAMES_DROPPED", "FRAMES_DONE"};
    addresses = '{CORRECTED, UNCORRECTABLE, DESCRIPTOR_ERRORS, FRAMES_DROPPED, FRAMES_DONE};
    for (int counter = 0; counter < 5; counter++) begin
      expected = 0;
      for (int segment = first; segment <= last; segment++) begin
        expected += segment_field(segment, 4 + counter);
      end
      check_read(3'd0, addresses[counter], 32'(expected), names[counter]);
    end
    check_read(3'd0, OVERRUN, 32'd0, "OVERRUN");
  endtask

  // Resets
  task automatic start_run(input int ring_cycles = 20);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    link_idle();
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    panel_te = 1'b0;
    repeat (ring_cycles) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    repeat (4) @(negedge ring_clk);
    checking = 1'b1;
    ring_check = 1'b1;
    for (int stripe = 0; stripe < 4; stripe++) begin
      stripe_words[stripe] = 0;
    end
    note("out of reset");
  endtask

  // Hold rst_n low for a number of ring cycles and return at the clk edge that samples it high
  task automatic core_reset_pulse(input int ring_cycles);
    rst_n = 1'b0;
    core_reset_window = 1'b1;
    // The pin reaches the flops five edges after the edge that samples it
    fork
      begin
        repeat (7) @(negedge clk);
        pix_quiet = 1'b1;
        abort_frames();
      end
      repeat (ring_cycles) @(negedge ring_clk);
    join
    rst_n = 1'b1;
    core_release_ring_cycle = ring_cycle;
    fork
      begin
        while (ring_cycle < core_release_ring_cycle + 6) begin
          @(negedge ring_clk);
        end
        core_reset_window = 1'b0;
      end
    join_none
    @(posedge clk);
    fork
      begin
        repeat (5) @(negedge clk);
        pix_quiet = 1'b0;
      end
    join_none
    te_cycle = 0;
  endtask

  // Hold ring_rst_n low for a number of ring cycles and return in time for the first legal packet
  task automatic ring_reset_pulse(input int ring_cycles);
    ring_rst_n = 1'b0;
    ring_reset_active = 1'b1;
    ring_dropped = 1'b1;
    ring_resetting = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    fork
      begin
        repeat (6) @(negedge ring_clk);
        ring_resetting = 1'b0;
        rx_count = 0;
        ring_quiet = 1'b1;
      end
      repeat (ring_cycles) @(negedge ring_clk);
    join
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    repeat (4) @(negedge ring_clk);
    ring_reset_active = 1'b0;
  endtask

  // Registers
  function automatic logic [31:0] pattern(input int pass, input int hop, input int address);
    logic [31:0] value;
    value = 32'h5A3C_0009 | (32'(hop) << 12) | (32'(address) << 4);
    return pass == 0 ? value : ~value;
  endfunction

  // A register that counts every cycle must read the written value plus the cycles between the write and the read
  task automatic check_counting(input logic [2:0] hop, input logic [7:0] address,
                                input logic [31:0] written, input longint write_start,
                                input longint write_end, input string name);
    logic [31:0] value;
    longint low;
    longint high;
    ring_read(hop, address, value);
    low = longint'(written) + packet_start_cycle - write_end - 3;
    high = longint'(written) + packet_end_cycle - write_start + 3;
    if (low > longint'(ALL_ONES)) begin
      low = longint'(ALL_ONES);
    end
    if (high > longint'(ALL_ONES)) begin
      high = longint'(ALL_ONES);
    end
    if (longint'(value) < low || longint'(value) > high) begin
      fail($sformatf("%s counting from %h reads %h, expected %h to %h", name, written, value,
                     low[31:0], high[31:0]));
    end
  endtask

  // Check the stripe status counts
  task automatic check_stripe_counts(input bit refusals);
    logic [31:0] refused;
    logic [31:0] held;
    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(3'(hop), WRITE_REFUSED, refused);
      ring_read(3'(hop), BAND_HOLD, held);
      note($sformatf("hop %0d WRITE_REFUSED %0d BAND_HOLD %0d", hop, refused, held));

      // These cases never write two bands ahead of the replay, so no write may wait for a seam
      if (held != 0) begin
        fail($sformatf("BAND_HOLD of hop %0d reads %0d without a held store", hop, held));
      end

      // A stripe written one word a cycle while it reads the same half must see its banks busy
      if (refusals && refused == 0) begin
        fail($sformatf("WRITE_REFUSED of hop %0d reads 0 after writes into the half being read", hop));
      end

      // A write is refused only in a cycle that reads its bank, and every read gives one pixel word
      if (refused > 32'(stripe_words[hop - 1])) begin
        fail($sformatf("WRITE_REFUSED of hop %0d reads %0d after %0d pixel words of the stripe", hop,
                       refused, stripe_words[hop - 1]));
      end
    end
  endtask

  // Runs
  task automatic run_workload();
    logic [31:0] stall;
    logic [31:0] depth;
    start_run();
    ring_read(3'd1, FIFO_DEPTH, depth);
    note($sformatf("FIFO_DEPTH %0d", depth));
    tear_check = 1'b1;
    panel_blank = 4000;
    panel_line = 3300;
    ring_write(3'd0, TE_WINDOW, 32'(panel_blank - LINK_LINE_CYCLES));
    te_pulse();
    repeat (20) @(negedge clk);
    note("16 full lines at one link word a cycle");
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    send_segment(0);
    wait_replay(frame_count, 20000);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    ring_read(3'd0, LINK_STALL, stall);
    $display("FIGURE link_stall_cycles %0d", stall);
    check_stripe_counts(1'b0);
    check_counters(0, 0);
  endtask

  task automatic run_narrow();
    logic [31:0] stall;
    start_run();
    ring_write(3'd0, TE_WINDOW, ALL_ONES);
    te_pulse();
    note("one stripe wide, narrow after wide, narrow at a band seam");
    send_segment(0);
    wait_replay(frame_count, 20000);
    ring_read(3'd0, LINK_STALL, stall);
    note($sformatf("LINK_STALL %0d", stall));
    check_stripe_counts(1'b1);
    check_counters(0, 0);
  endtask

  task automatic run_panel60();
    longint first_te;
    longint second_te;
    int waiting;
    start_run();
    tear_check = 1'b1;
    panel_blank = 20000;
    panel_line = 16397;
    ring_write(3'd0, TE_WINDOW, 32'(panel_blank - LINK_LINE_CYCLES));
    te_pulse();
    first_te = te_cycle;
    second_te = first_te + panel_blank + 8 * panel_line;
    repeat (20) @(negedge clk);
    note("two frames back to back after the tearing pulse");
    send_segment(0);
    wait_replay(segment_frames_end(0), 20000);

    // Send a frame after the window has closed, which must wait for the next pulse
    while (cycle < first_te + panel_blank - LINK_LINE_CYCLES + 100) begin
      @(negedge clk);
    end
    // Its parts all wait in the stripes when it starts, so its full lines are timed
    note("a frame after the window closed");
    waiting = segment_field(1, 2);
    span_first_frame = waiting;
    send_segment(1);
    while (cycle + 1 < second_te) begin
      @(negedge clk);
    end
    if (frame_output_seen(waiting)) begin
      fail("a frame started with the tearing window closed");
    end
    note("second tearing pulse");
    te_pulse();
    wait_replay(frame_count, 20000);
    if (span_lines == 0) begin
      fail("no full line of the waiting frame was timed");
    end
    note($sformatf("longest full line on the bus: %0d cycles over %0d lines, limit %0d",
                   span_largest, span_lines, FULL_LINE_LIMIT));
    check_stripe_counts(1'b0);
    check_counters(0, 1);
  endtask

  task automatic run_errors();
    logic [31:0] value;
    int overrun_frame;
    logic [31:0] presets [0:1];
    int preset_count;
    int corrected_bytes;
    int corrected_total;
    longint counted;
    int wrap_segment;
    logic [31:0] stall_before;
    start_run();

    // Three headers before any tearing pulse: the third finds both lists in use
    note("list busy");
    send_segment(0);
    repeat (1500) @(negedge clk);
    if (score_words != 0) begin
      fail("replay before any tearing pulse");
    end
    check_read(3'd0, FRAMES_DROPPED, 32'd1, "FRAMES_DROPPED");
    check_read(3'd0, FRAMES_DONE, 32'd0, "FRAMES_DONE");
    te_pulse();
    wait_replay(segment_frames_end(0), 20000);
    check_counters(0, 0);

    // Hold the store with the window closed until the link overruns. The pulse after the write
    // closes the window whether TE_WINDOW is taken at the pulse or when the list passes.
    note("overrun");
    ring_write(3'd0, TE_WINDOW, 32'd0);
    te_pulse();
    overrun_frame = segment_field(1, 2);
    send_segment(1);
    repeat (300) @(negedge clk);
    if (frame_output_seen(overrun_frame)) begin
      fail("a frame started with the tearing window closed");
    end
    ring_read(3'd0, OVERRUN, value);
    if (value == 0) begin
      fail("no overrun counted while the store was held");
    end
    ring_write(3'd0, TE_WINDOW, ALL_ONES);
    te_pulse();
    wait_replay(segment_frames_end(1), 20000);
    ring_read(3'd0, UNCORRECTABLE, value);
    if (value == 0) begin
      fail("no lost block counted after the overrun");
    end
    check_read(3'd0, FRAMES_DROPPED, 32'd2, "FRAMES_DROPPED");
    check_read(3'd0, FRAMES_DONE, 32'd2, "FRAMES_DONE");
    check_read(3'd0, DESCRIPTOR_ERRORS, 32'd0, "DESCRIPTOR_ERRORS");
    check_read(3'd0, CORRECTED, 32'd0, "CORRECTED");
    for (logic [7:0] address = LINK_STALL; address <= FRAMES_DONE; address++) begin
      ring_write(3'd0, address, 32'd0);
      check_read(3'd0, address, 32'd0, "cleared counter");
    end

    // Correctable, uncorrectable, descriptor, last-block, cut-block and eight-byte errors. The two
    // segments that correct bytes start CORRECTED at 0x0000_FFFC and 0xFFFF_FFFA, so that it counts
    // across bit 16 and into saturation, and it is set back to the model's count after each.
    presets = '{32'h0000_FFFC, 32'hFFFF_FFFA};
    preset_count = 0;
    corrected_total = 0;
    wrap_segment = segment_count - 2;
    for (int segment = 2; segment < wrap_segment; segment++) begin
      note($sformatf("error case %0d", segment - 1));
      corrected_bytes = segment_field(segment, 4);
      if (corrected_bytes > 0 && preset_count < 2) begin
        ring_write(3'd0, CORRECTED, presets[preset_count]);
      end
      send_segment(segment);
      wait_replay(segment_frames_end(segment), 20000);
      if (corrected_bytes > 0 && preset_count < 2) begin
        counted = longint'(presets[preset_count]) + longint'(corrected_bytes);
        if (counted > longint'(ALL_ONES)) begin
          counted = longint'(ALL_ONES);
        end
        check_read(3'd0, CORRECTED, counted[31:0],
                   $sformatf("CORRECTED after %0d bytes from %h", corrected_bytes, presets[preset_count]));
        preset_count++;
        ring_write(3'd0, CORRECTED, 32'(corrected_total + corrected_bytes));
      end
      corrected_total += corrected_bytes;
    end
    if (preset_count != 2) begin
      fail($sformatf("%0d error cases with corrected bytes, expected 2", preset_count));
    end

    // Start the frame that stripe 3 reads last, then send the dropped frames and the stripe 3
    // line while it is read. A write that reaches stripe 3 four bands ahead fails the scoreboard.
    note("band field wrap after dropped frames");
    ring_write(3'd0, TE_WINDOW, 32'd0);
    te_pulse();
    send_segment(wrap_segment);
    repeat (200) @(negedge clk);
    if (frame_output_seen(segment_field(wrap_segment, 2))) begin
      fail("a frame started with the tearing window closed");
    end
    ring_read(3'd0, LINK_STALL, stall_before);
    te_pulse();
    send_segment(wrap_segment + 1);
    check_read(3'd0, OVERRUN, 32'd0, "OVERRUN after the band hold");
    ring_read(3'd0, LINK_STALL, value);
    if (value - stall_before < 1000) begin
      fail($sformatf("LINK_STALL counted %0d cycles of the band hold", value - stall_before));
    end
    ring_write(3'd0, TE_WINDOW, ALL_ONES);
    te_pulse();
    wait_replay(segment_frames_end(wrap_segment + 1), 20000);
    check_counters(2, segment_count - 1);
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] depth;
    logic [7:0] head;
    logic [7:0] address_out;
    logic [31:0] data_out;
    bit returned;
    longint write_start [0:4];
    longint write_end [0:4];
    logic [7:0] last_address;
    int stripe0_words;
    start_run();

    // Hold stripe 0 line 4 in the queue: LINK_STALL and BAND_HOLD count every cycle
    note("store held for a band seam");
    send_segment(0);
    repeat (300) @(negedge clk);
    if (score_words != 0) begin
      fail("replay before any tearing pulse");
    end

    note("identification and reset values");
    check_read(3'd0, ID, TOP_ID, "ID");
    check_read(3'd0, TE_WINDOW, TE_WINDOW_RESET, "TE_WINDOW");
    for (logic [7:0] address = OVERRUN; address <= FRAMES_DONE; address++) begin
      check_read(3'd0, address, 32'd0, "top counter");
    end
    ring_read(3'd0, LINK_STALL, value);
    if (value == 0) begin
      fail("LINK_STALL does not count while the store is held");
    end
    for (int hop = 1; hop <= 4; hop++) begin
      check_read(3'(hop), ID, STRIPE_ID, "stripe ID");
      check_read(3'(hop), WRITE_REFUSED, 32'd0, "WRITE_REFUSED");
      ring_read(3'(hop), BAND_HOLD, value);
      if ((hop == 1) != (value != 0)) begin
        fail($sformatf("BAND_HOLD of hop %0d reads %0d", hop, value));
      end
      ring_read(3'(hop), FIFO_DEPTH, value);
      if (hop == 1) begin
        depth = value;
      end
      if (value < 8 || value > 24 || value != depth) begin
        fail($sformatf("FIFO_DEPTH of hop %0d reads %0d", hop, value));
      end
    end

    note("read-only registers ignore writes");
    ring_write(3'd0, ID, ~TOP_ID);
    check_read(3'd0, ID, TOP_ID, "ID after a write");
    for (int hop = 1; hop <= 4; hop++) begin
      ring_write(3'(hop), ID, ~STRIPE_ID);
      check_read(3'(hop), ID, STRIPE_ID, "stripe ID after a write");
      ring_write(3'(hop), FIFO_DEPTH, 32'd99);
      check_read(3'(hop), FIFO_DEPTH, depth, "FIFO_DEPTH after a write");
    end
    check_read(3'd0, TE_WINDOW, TE_WINDOW_RESET, "TE_WINDOW after read-only writes");
    for (logic [7:0] address = OVERRUN; address <= FRAMES_DONE; address++) begin
      check_read(3'd0, address, 32'd0, "top counter after read-only writes");
    end
    for (int hop = 1; hop <= 4; hop++) begin
      check_read(3'(hop), WRITE_REFUSED, 32'd0, "WRITE_REFUSED after read-only writes");
      if (hop > 1) begin
        check_read(3'(hop), BAND_HOLD, 32'd0, "BAND_HOLD after read-only writes");
      end
    end

    // Write every register of every node, then read them all back, in both polarities
    for (int pass = 0; pass < 2; pass++) begin
      note($sformatf("register pattern %0d", pass));
      for (int hop = 0; hop <= 4; hop++) begin
        last_address = hop == 0 ? FRAMES_DONE : BAND_HOLD;
        for (logic [7:0] address = 8'd1; address <= last_address; address++) begin
          ring_write(3'(hop), address, pattern(pass, hop, int'(address)));
          if (address == LINK_STALL || (hop == 1 && address == BAND_HOLD)) begin
            write_start[hop] = packet_start_cycle;
            write_end[hop] = packet_end_cycle;
          end
        end
      end
      for (int hop = 0; hop <= 4; hop++) begin
        last_address = hop == 0 ? FRAMES_DONE : BAND_HOLD;
        for (logic [7:0] address = 8'd1; address <= last_address; address++) begin
          if (hop == 0 && address == LINK_STALL) begin
            check_counting(3'd0, LINK_STALL, pattern(pass, 0, int'(LINK_STALL)), write_start[0],
                           write_end[0], "LINK_STALL");
          end else if (hop == 1 && address == BAND_HOLD) begin
            check_counting(3'd1, BAND_HOLD, pattern(pass, 1, int'(BAND_HOLD)), write_start[1],
                           write_end[1], "BAND_HOLD");
          end else begin
            check_read(3'(hop), address, pattern(pass, hop, int'(address)), "register pattern");
          end
        end
      end
    end

    note("counters saturate while counting");
    ring_write(3'd0, LINK_STALL, 32'hFFFF_FFF0);
    ring_write(3'd1, BAND_HOLD, 32'hFFFF_FFF0);
    repeat (100) @(negedge clk);
    check_read(3'd0, LINK_STALL, ALL_ONES, "LINK_STALL saturated");
    check_read(3'd1, BAND_HOLD, ALL_ONES, "BAND_HOLD saturated");

    note("restore reset values");
    ring_write(3'd0, TE_WINDOW, TE_WINDOW_RESET);
    for (logic [7:0] address = LINK_STALL; address <= FRAMES_DONE; address++) begin
      ring_write(3'd0, address, 32'd0);
    end
    for (int hop = 1; hop <= 4; hop++) begin
      ring_write(3'(hop), WRITE_REFUSED, 32'd0);
      ring_write(3'(hop), BAND_HOLD, 32'd0);
    end

    note("unknown addresses");
    for (int hop = 0; hop <= 4; hop++) begin
      for (int index = 0; index < 4; index++) begin
        logic [7:0] address;
        address = index == 0 ? (hop == 0 ? 8'h09 : 8'h04) : index == 1 ? 8'h41 : index == 2 ? 8'h81 : 8'hFF;
        check_read(3'(hop), address, 32'd0, "unknown address");
        ring_write(3'(hop), address, pattern(0, hop, int'(address)));
        check_read(3'(hop), address, 32'd0, "unknown address after a write");
      end
    end
    check_read(3'd0, TE_WINDOW, TE_WINDOW_RESET, "TE_WINDOW after unknown addresses");
    for (logic [7:0] address = OVERRUN; address <= FRAMES_DONE; address++) begin
      check_read(3'd0, address, 32'd0, "top counter after unknown addresses");
    end
    for (int hop = 1; hop <= 4; hop++) begin
      check_read(3'(hop), WRITE_REFUSED, 32'd0, "WRITE_REFUSED after unknown addresses");
      check_read(3'(hop), ID, STRIPE_ID, "stripe ID after unknown addresses");
    end

    note("hops 5 to 7 pass every node");
    for (int hop = 5; hop <= 7; hop++) begin
      ring_packet(3'(hop), 1'b1, TE_WINDOW, 32'h0000_0007, head, address_out, data_out, returned);
      if (head != {4'b0000, 1'b1, 3'(hop - 5)} || address_out != TE_WINDOW
          || data_out != 32'h0000_0007) begin
        fail($sformatf("hop %0d packet returned head %h address %h data %h", hop, head,
                       address_out, data_out));
      end
    end
    check_read(3'd0, TE_WINDOW, TE_WINDOW_RESET, "TE_WINDOW after hops 5 to 7");
    for (int hop = 1; hop <= 4; hop++) begin
      check_read(3'(hop), WRITE_REFUSED, 32'd0, "WRITE_REFUSED after hops 5 to 7");
    end

    // Band 2 opens only after lines 0 and 1 are read and the seam is done
    note("release the store");
    open_frames(1);
    te_pulse();
    while (score_position < 4 * 480) begin
      @(negedge clk);
    end
    send_segment(1);
    wait_replay(segment_frames_end(1), 20000);
    check_counters(0, 1);

    // Stripes 1 to 3 in turn: close the window so that the seam cannot come, and fill the queue
    for (int stripe = 1; stripe < 4; stripe++) begin
      note($sformatf("stripe %0d held for a band seam", stripe));
      for (int hop = 1; hop <= 4; hop++) begin
        ring_write(3'(hop), BAND_HOLD, 32'd0);
      end
      ring_write(3'd0, TE_WINDOW, 32'd0);
      te_pulse();

      // A word of the held frame before the release fails the scoreboard
      send_segment(2 * stripe);
      repeat (300) @(negedge clk);
      for (int hop = 1; hop <= 4; hop++) begin
        ring_read(3'(hop), BAND_HOLD, value);
        if ((hop == stripe + 1) != (value != 0)) begin
          fail($sformatf("BAND_HOLD of hop %0d reads %0d with stripe %0d held", hop, value, stripe));
        end
      end
      ring_write(3'd0, TE_WINDOW, ALL_ONES);
      te_pulse();
      send_segment(2 * stripe + 1);
      wait_replay(segment_frames_end(2 * stripe + 1), 20000);
    end
    check_counters(0, 7);

    // Stripe 0 holds eight writes for its seam while the next frame's writes of the band after
    // wait right behind them. They reach the queue as it drains and fill it again.
    note("stripe 0 held with the next frame behind");
    for (int hop = 1; hop <= 4; hop++) begin
      ring_write(3'(hop), WRITE_REFUSED, 32'd0);
      ring_write(3'(hop), BAND_HOLD, 32'd0);
    end
    stripe0_words = stripe_words[0];
    ring_write(3'd0, TE_WINDOW, 32'd0);
    te_pulse();
    send_segment(8);
    repeat (300) @(negedge clk);
    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(3'(hop), BAND_HOLD, value);
      if ((hop == 1) != (value != 0)) begin
        fail($sformatf("BAND_HOLD of hop %0d reads %0d with stripe 0 held", hop, value));
      end
    end
    ring_write(3'd0, TE_WINDOW, ALL_ONES);
    te_pulse();
    wait_replay(segment_frames_end(8), 20000);
    send_segment(9);
    wait_replay(frame_count, 20000);

    // Bound the refusals by the reads. Stripe 0 takes the next frame's writes two bands ahead
    // below its read mark, in the half that it reads, and a read refuses at most one write.
    ring_read(3'd1, WRITE_REFUSED, value);
    if (value > 32'(stripe_words[0] - stripe0_words)) begin
      fail($sformatf("WRITE_REFUSED of stripe 0 reads %0d for %0d pixel words read", value,
                     stripe_words[0] - stripe0_words));
    end
    note($sformatf("stripe 0: %0d writes refused for %0d pixel words read", value,
                   stripe_words[0] - stripe0_words));
    check_counters(0, 9);
  endtask

  // Drive the rest of the interrupted stream through a core reset, then the next segment in the first cycle after it
  task automatic core_reset_mid_traffic(input int ring_cycles, input int next_segment,
                                        input bit check_ring);
    core_reset_pulse(ring_cycles);
    link_stop = 1'b1;
    ignored_link_words(4);
    fork
      send_segment(next_segment);
      if (check_ring) begin
        while (ring_cycle < core_release_ring_cycle + 4) begin
          @(negedge ring_clk);
        end
        check_read(3'd0, TE_WINDOW, TE_WINDOW_RESET, "TE_WINDOW in the first ring cycle after core reset");
      end
      begin
        repeat (30) @(negedge clk);
        te_pulse();
      end
    join
  endtask

  task automatic run_core_reset();
    int cut;
    start_run();
    ring_write(3'd0, TE_WINDOW, ALL_ONES);
    te_pulse();

    // Minimum core reset in the middle of a frame
    cut = int'($urandom_range(4000, 800));
    note($sformatf("core reset after %0d link cycles", cut));
    fork
      send_segment(0);
      begin
        while (link_sent < cut) begin
          @(posedge clk);
        end
        @(negedge ring_clk);
        core_reset_mid_traffic(8, 1, 1'b1);
      end
    join
    wait_replay(segment_frames_end(1), 20000);
    check_counters(1, 1);

    // Long core reset: ring packets come back with error and their writes are not done
    note("ring packets during a long core reset");
    ring_write(3'd0, TE_WINDOW, ALL_ONES);
    ring_write(3'd3, WRITE_REFUSED, 32'h55);
    @(negedge ring_clk);
    fork
      core_reset_pulse(150);
      begin
        repeat (6) @(negedge ring_clk);
        ring_refused(3'd0, 1'b1, TE_WINDOW, 32'h0000_1234);
        ring_refused(3'd3, 1'b1, WRITE_REFUSED, 32'h0000_0077);
        ring_refused(3'd4, 1'b0, ID, 32'hDEAD_BEEF);
      end
      begin
        repeat (200) begin
          @(negedge clk);
          link_valid = 1'($urandom);
          link_start = 1'($urandom);
          link_data = {$urandom, $urandom};
        end
        link_idle();
      end
    join
    repeat (5) @(negedge ring_clk);
    check_read(3'd0, TE_WINDOW, TE_WINDOW_RESET, "TE_WINDOW after core reset");
    check_read(3'd3, WRITE_REFUSED, 32'd0, "WRITE_REFUSED after core reset");
    te_pulse();
    send_segment(2);
    wait_replay(frame_count, 20000);
    check_counters(2, 2);
  endtask

  task automatic run_ring_reset();
    logic [7:0] head;
    logic [7:0] address_out;
    logic [31:0] data_out;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    bit returned;
    start_run();
    ring_write(3'd0, TE_WINDOW, 32'h0001_2345);
    te_pulse();

    // Minimum ring reset inside a transfer, with the core replaying
    note("ring reset in the middle of a packet");
    fork
      send_segment(0);
      begin
        repeat (50) @(negedge ring_clk);
        fork
          ring_packet(3'd4, 1'b0, ID, 32'd0, head, address_out, data_out, returned);
          begin
            repeat (3) @(negedge ring_clk);
            ring_reset_pulse(8);
          end
        join
        if (returned) begin
          fail("a packet cut by ring reset came back");
        end
        check_read(3'd4, ID, STRIPE_ID, "stripe ID in the first cycle after ring reset");
        check_read(3'd0, TE_WINDOW, 32'h0001_2345, "TE_WINDOW kept through ring reset");
      end
    join
    wait_replay(segment_frames_end(0), 20000);

    // Ring reset in each ring cycle of a write transfer
    note("ring reset swept over a write transfer");
    ring_read(3'd0, ID, value);
    round_trip = int'((packet_end_cycle - packet_start_cycle) * 10 / 106) + 2;
    previous = 32'h0001_2345;
    fork
      send_segment(1);
      for (int phase = 0; phase <= round_trip; phase++) begin
        written = 32'h0002_0000 + 32'(phase);
        fork
          ring_packet(3'd0, 1'b1, TE_WINDOW, written, head, address_out, data_out, returned);
          begin
            repeat (phase + 1) @(negedge ring_clk);
            ring_reset_pulse(8);
          end
        join
        ring_read(3'd0, TE_WINDOW, value);
        if (returned && value != written) begin
          fail($sformatf("ring reset at cycle %0d: returned write lost, TE_WINDOW %h", phase, value));
        end
        if (value != written && value != previous) begin
          fail($sformatf("ring reset at cycle %0d: TE_WINDOW %h, neither %h nor %h", phase, value,
                         previous, written));
        end
        previous = value;
      end
    join
    wait_replay(frame_count, 20000);
    check_counters(0, 1);
  endtask

  // Read IDs at random until stopped. A packet may return with error only near a core reset, and may be lost only to a ring reset.
  task automatic random_ring_reads();
    logic [7:0] head;
    logic [7:0] address_out;
    logic [31:0] data_out;
    logic [2:0] hop;
    bit returned;
    while (!random_stop) begin
      if (ring_reset_active) begin
        @(negedge ring_clk);
        continue;
      end
      hop = 3'($urandom_range(4, 0));
      ring_packet(hop, 1'b0, ID, 32'h1111_0000, head, address_out, data_out, returned);
      if (returned) begin
        if (head[7] && !(core_reset_touched && data_out == 32'h1111_0000 && !head[6])) begin
          fail($sformatf("random read of hop %0d returned head %h data %h", hop, head, data_out));
        end
        if (!head[7] && (!head[6] || data_out != (hop == 0 ? TOP_ID : STRIPE_ID))) begin
          fail($sformatf("random read of hop %0d returned head %h data %h", hop, head, data_out));
        end
      end
      repeat ($urandom_range(20, 1)) @(negedge ring_clk);
    end
  endtask

  // Assert core reset in each ring cycle of a write, after which the register must read its reset value
  task automatic core_reset_sweep(input logic [2:0] hop, input logic [7:0] address,
                                  input logic [31:0] reset_value);
    logic [7:0] head;
    logic [7:0] address_out;
    logic [31:0] data_out;
    bit returned;
    for (int phase = 0; phase <= round_trip; phase++) begin
      fork
        ring_packet(hop, 1'b1, address, 32'h0000_0A00 + 32'(phase), head, address_out, data_out,
                    returned);
        begin
          repeat (phase + 1) @(negedge ring_clk);
          core_reset_pulse(8);
        end
      join
      if (!returned || head[7] == head[6] || (head[7] && data_out != 32'h0000_0A00 + 32'(phase))) begin
        fail($sformatf("write to hop %0d with core reset at ring cycle %0d returned head %h data %h",
                       hop, phase, head, data_out));
      end
      while (core_reset_window) begin
        @(negedge ring_clk);
      end
      check_read(hop, address, reset_value, $sformatf("register after core reset at ring cycle %0d", phase));
    end
  endtask

  task automatic run_resets_min();
    int cut;
    logic [31:0] value;
    start_run();
    ring_write(3'd0, TE_WINDOW, ALL_ONES);
    te_pulse();

    // Core reset alone, from random traffic
    cut = int'($urandom_range(segment_field(0, 1) - 100, 100));
    note($sformatf("random traffic, core reset after %0d link cycles", cut));
    random_stop = 1'b0;
    fork
      random_ring_reads();
      send_segment(0);
      begin
        while (link_sent < cut) begin
          @(posedge clk);
        end
        @(negedge ring_clk);
        random_stop = 1'b1;
        core_reset_mid_traffic(8, 1, 1'b0);
      end
    join
    wait_replay(segment_frames_end(1), 20000);
    check_counters(1, 1);

    // Ring reset alone: the core traffic must not notice
    cut = int'($urandom_range(400, 20));
    note($sformatf("random traffic, ring reset after %0d ring cycles", cut));
    ring_write(3'd0, TE_WINDOW, ALL_ONES);
    te_pulse();
    random_stop = 1'b0;
    fork
      random_ring_reads();
      send_segment(2);
      begin
        repeat (cut) @(negedge ring_clk);
        ring_reset_pulse(8);
        random_stop = 1'b1;
      end
    join
    check_read(3'd0, TE_WINDOW, ALL_ONES, "TE_WINDOW after ring reset");
    wait_replay(segment_frames_end(2), 20000);
    check_counters(1, 2);

    // Both resets together
    cut = int'($urandom_range(segment_field(3, 1) - 100, 100));
    note($sformatf("random traffic, both resets after %0d link cycles", cut));
    random_stop = 1'b0;
    fork
      random_ring_reads();
      send_segment(3);
      begin
        while (link_sent < cut) begin
          @(posedge clk);
        end
        random_stop = 1'b1;
        @(negedge ring_clk);
        fork
          core_reset_mid_traffic(8, 4, 1'b1);
          ring_reset_pulse(8);
        join
      end
    join
    wait_replay(segment_frames_end(4), 20000);
    check_counters(4, 4);

    // Core reset in each ring cycle of a write transfer
    ring_read(3'd0, ID, value);
    round_trip = int'((packet_end_cycle - packet_start_cycle) * 10 / 106) + 2;
    note($sformatf("core reset swept over %0d ring cycles of a write to the top", round_trip + 1));
    core_reset_sweep(3'd0, TE_WINDOW, TE_WINDOW_RESET);
    ring_read(3'd4, ID, value);
    round_trip = int'((packet_end_cycle - packet_start_cycle) * 10 / 106) + 2;
    note($sformatf("core reset swept over %0d ring cycles of a write to stripe 3", round_trip + 1));
    core_reset_sweep(3'd4, WRITE_REFUSED, 32'd0);
  endtask

  // Cases, each from both resets at their minimum length and a tearing pulse with the window at
  // its reset value. A case that loses words or frames is reported, and the run goes on with the
  // next one, so that one run shows every case.
  function automatic int expect_line(input int index);
    return int'(expect_mem[index][117:107]);
  endfunction

  task automatic wait_settled(input int limit, input longint quiet_cycles);
    longint start;
    longint last;
    start = cycle;
    forever begin
      @(negedge clk);
      last = last_pix_cycle > start ? last_pix_cycle : start;
      if (!score_broken && frames_satisfied(limit) && cycle - last > 200) begin
        break;
      end
      if (cycle - last > quiet_cycles) begin
        break;
      end
      if (cycle - start > 20000) begin
        note("replay still going after 20000 cycles");
        break;
      end
    end
  endtask

  task automatic pace_case(input int segment, input string title);
    string names [0:4];
    logic [7:0] addresses [0:4];
    logic [31:0] counts [0:4];
    logic [31:0] stall;
    logic [31:0] overrun;
    logic [31:0] held [1:4];
    int first;
    int missing;
    string problems;
    names = '{"CORRECTED", "UNCORRECTABLE", "DESCRIPTOR_ERRORS", "FRAMES_DROPPED", "FRAMES_DONE"};
    addresses = '{CORRECTED, UNCORRECTABLE, DESCRIPTOR_ERRORS, FRAMES_DROPPED, FRAMES_DONE};

    // Reset, pulse and send
    start_run(8);
    check_read(3'd0, TE_WINDOW, TE_WINDOW_RESET, "TE_WINDOW after reset");
    te_pulse();
    note($sformatf("case %0d: %s", segment, title));
    score_collect = 1'b1;
    score_broken = 1'b0;
    send_segment(segment);
    wait_settled(segment_frames_end(segment), 3000);

    // Read the counters
    ring_read(3'd0, LINK_STALL, stall);
    ring_read(3'd0, OVERRUN, overrun);
    for (int counter = 0; counter < 5; counter++) begin
      ring_read(3'd0, addresses[counter], counts[counter]);
    end
    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(3'(hop), BAND_HOLD, held[hop]);
    end
    note($sformatf("case %0d: LINK_STALL %0d OVERRUN %0d UNCORRECTABLE %0d FRAMES_DROPPED %0d FRAMES_DONE %0d BAND_HOLD %0d %0d %0d %0d",
                   segment, stall, overrun, counts[1], counts[3], counts[4], held[1], held[2],
                   held[3], held[4]));

    // Compare words and counters with the model
    problems = "";
    if (score_broken) begin
      problems = {problems, "; ", score_problem};
    end
    for (int frame = segment_field(segment, 2); frame < segment_frames_end(segment); frame++) begin
      missing = frame_required(frame) - frame_words[frame];
      if (missing > 0 && !(score_broken && frame >= score_frame)) begin
        first = frame_first(frame);
        problems = {problems, $sformatf("; frame %0d: %0d of %0d pixel words, lines %0d to %0d missing",
                                        frame, frame_words[frame], frame_required(frame),
                                        expect_line(first + frame_words[frame]),
                                        expect_line(first + frame_required(frame) - 1))};
      end
    end
    if (overrun != 0) begin
      problems = {problems, $sformatf("; OVERRUN %0d", overrun)};
    end
    for (int counter = 0; counter < 5; counter++) begin
      if (counts[counter] != 32'(segment_field(segment, 4 + counter))) begin
        problems = {problems, $sformatf("; %s %0d, expected %0d", names[counter], counts[counter],
                                        segment_field(segment, 4 + counter))};
      end
    end

    // Record the outcome and abandon what is left of the case
    if (problems == "") begin
      note($sformatf("case %0d passed", segment));
    end else begin
      note($sformatf("case %0d failed%s", segment, problems));
      case_failures++;
      case_failed = {case_failed, $sformatf(" %0d", segment)};
    end
    abort_frames();
    score_broken = 1'b0;
    score_collect = 1'b0;
  endtask

  task automatic cases_verdict();
    if (case_failures > 0) begin
      fail($sformatf("%0d of %0d cases lost pixel words or frames (cases%s)", case_failures,
                     segment_count, case_failed));
    end
  endtask

  task automatic run_pace();
    pace_case(0, "lines 0 to 1079, group 149");
    pace_case(1, "lines 0 to 1079, groups 620 and 621");
    pace_case(2, "two frames of 700 lines of one group");
    pace_case(3, "four frames of 270 lines of two groups");
    pace_case(4, "lines 0 to 1079, groups 239 and 240");
    pace_case(5, "three frames of 120 lines of one group each");
    pace_case(6, "four frames of narrow regions across stripe edges");
    pace_case(7, "full line, 400 lines of group 57, wide line, then two full lines");
    cases_verdict();
  endtask

  // Narrow lines of one stripe open band 1 behind a full line, and the next frame right behind
  // opens band 2. Its writes may be held only as long as the codeword buffer absorbs.
  task automatic run_seam();
    int widths [0:3];
    int segment;
    widths = '{1, 8, 24, 40};
    pace_case(0, "line 101 full, lines 102 to 110 groups 790 to 816, then line 29 full");
    pace_case(1, "line 500 full, lines 501 to 511 groups 260 to 283, then line 600 full");
    pace_case(2, "line 884 full, lines 885 to 897 groups 120 to 138, then line 556 full");
    pace_case(3, "line 17 full, lines 18 to 23 groups 879 to 919, then lines 17 to 20 of them");
    segment = 4;
    for (int stripe = 0; stripe < 4; stripe++) begin
      foreach (widths[index]) begin
        for (int other = 0; other < 2; other++) begin
          pace_case(segment, $sformatf("full line, %0d-group lines in stripe %0d, then a line of stripe %0d",
                                       widths[index], stripe, (stripe + other) % 4));
          segment++;
        end
      end
    end
    pace_case(segment, "line 600 of stripe 0, line 601 full, a line of 1 group in stripe 0, then a line of stripe 3");
    pace_case(segment + 1, "line 600 of stripe 1, line 601 full, a line of 24 groups in stripe 1, then a line of stripe 3");
    pace_case(segment + 2, "line 600 of stripe 2, line 601 full, a line of 40 groups in stripe 2, then a line of stripe 3");
    cases_verdict();
  endtask

  // A walk that passed the cut line early must not wait at a later line for a part of that line
  // that never came
  task automatic run_cut();
    pace_case(0, "lines 237 and 238 full, cut in stripe 1, then lines 994 and 995 in stripes 3 and 0");
    pace_case(1, "lines 300 and 301 full, cut in stripe 1, then lines 400 to 403 from stripe 2");
    pace_case(2, "lines 500 and 501 full, bad block in stripe 1, then lines 510 and 511 from stripe 3");
    pace_case(3, "lines 600 and 601 full, cut in stripe 2, then lines 700 to 704 from stripe 3");
    pace_case(4, "lines 800 and 801 full, bad block in stripe 2, then lines 805 and 806 from stripe 3");
    pace_case(5, "line 640 full, cut in stripe 2, line 641 in stripe 1, then lines 650 and 651 in stripes 3 and 1");
    pace_case(6, "lines 200 and 201, cut in stripe 0 of 201, lines 300 and 301 full, bad block in stripe 3 of 301, then line 310 full");
    cases_verdict();
  endtask

  // Frames late in a window, each in the segment's turn
  task automatic late_frame(input int segment, input longint opened, input longint late);
    while (cycle < opened + late) begin
      @(negedge clk);
    end
    note($sformatf("a frame %0d cycles after the pulse", cycle - opened));
    send_segment(segment);
    wait_replay(segment_frames_end(segment), 20000);
  endtask

  // TE_WINDOW 0x0011_0000 starts with a wrap of the lower half, so a frame after 65,536 cycles
  // needs the upper half. TE_WINDOW 0x0002_0001 wraps twice after an odd count.
  task automatic run_window();
    int waiting;
    start_run();
    ring_write(3'd0, TE_WINDOW, LONG_WINDOW);
    te_pulse();
    note($sformatf("TE_WINDOW %0d cycles", LONG_WINDOW));
    late_frame(0, te_cycle, 70000);

    ring_write(3'd0, TE_WINDOW, ODD_WINDOW);
    te_pulse();
    note($sformatf("TE_WINDOW %0d cycles", ODD_WINDOW));
    late_frame(1, te_cycle, longint'(ODD_WINDOW) - 6000);

    // Send the next frame once the window has closed
    while (cycle < te_cycle + longint'(ODD_WINDOW) + 200) begin
      @(negedge clk);
    end
    note("a frame after the window closed");
    waiting = segment_field(2, 2);
    send_segment(2);
    repeat (3000) @(negedge clk);
    if (frame_output_seen(waiting)) begin
      fail("a frame started with the tearing window closed");
    end
    te_pulse();
    wait_replay(frame_count, 20000);
    check_counters(0, 2);
  endtask

  // Main
  initial begin
    checking = 1'b0;
    ring_check = 1'b0;
    cycle = 0;
    ring_cycle = 0;
    link_stop = 1'b0;
    link_sent = 0;
    score_frame = 0;
    score_position = 0;
    score_open = 0;
    score_words = 0;
    last_pix_cycle = 0;
    pix_quiet = 1'b0;
    tear_check = 1'b0;
    panel_blank = 0;
    panel_line = 0;
    te_cycle = 0;
    te_count = 0;
    rx_count = 0;
    ring_expect = 1'b0;
    ring_quiet = 1'b0;
    ring_resetting = 1'b0;
    ring_dropped = 1'b0;
    core_reset_window = 1'b0;
    core_reset_touched = 1'b0;
    core_release_ring_cycle = 0;
    ring_reset_active = 1'b0;
    random_stop = 1'b0;
    packet_start_cycle = 0;
    packet_end_cycle = 0;
    round_trip = 0;
    score_collect = 1'b0;
    score_broken = 1'b0;
    score_problem = "";
    for (int frame = 0; frame < FRAME_DEPTH; frame++) begin
      frame_words[frame] = 0;
    end
    case_failures = 0;
    case_failed = "";
    span_first_frame = -1;
    span_frame = -1;
    span_line = -1;
    span_next_col = 0;
    span_start = 0;
    span_largest = 0;
    span_lines = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    panel_te = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    link_idle();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    period_ns = 0.941176;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        fail("bad +period_ns");
      end
    end
    ring_period_ns = 10.0;
    note($sformatf("clk %0.6f ns, ring_clk %0.3f ns", period_ns, ring_period_ns));
    load_case();

    case (test_name)
      "workload": watchdog_ns = 120000.0;
      "panel60": watchdog_ns = 260000.0;
      "window": watchdog_ns = 260000.0;
      "seam": watchdog_ns = 1200000.0;
      default: watchdog_ns = 150000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "narrow": run_narrow();
      "panel60": run_panel60();
      "errors": run_errors();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "resets_min": run_resets_min();
      "pace": run_pace();
      "seam": run_seam();
      "window": run_window();
      "cut": run_cut();
      default: fail({"unknown test ", test_name});
    endcase

    // Nothing may follow the last expected word
    repeat (2000) @(negedge clk);
    if (!frames_satisfied(frame_count)) begin
      fail("expected pixel words missing at the end of the run");
    end
    note($sformatf("%0d pixel words checked in %0d cycles", score_words, cycle));
    $display("BENCH PASS");
    $finish;
  end

endmodule
