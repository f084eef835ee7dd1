// Revision B wait monitor for the bench
module revb_monitor #(
  parameter int BOUND = 1
) (
  input wire       clk,
  input wire       reset,
  input wire [4:0] wait_count,
  input wire       refused_now,
  input wire       take_bank,
  input wire       fifo_high
);

  int longest = 0;
  longint refusals = 0;
  longint takeovers = 0;
  longint high_cycles = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (int'(wait_count) > longest)
        longest <= int'(wait_count);
      if (refused_now)
        refusals <= refusals + 1;
      if (take_bank)
        takeovers <= takeovers + 1;
      if (fifo_high)
        high_cycles <= high_cycles + 1;
    end
  end

  // Hold the count to the specification's bound under the bench's traffic
  always @(posedge clk) begin
    if (!reset && int'(wait_count) > BOUND) begin
      $display("REVB FAIL %m: wait count %0d over the bound of %0d at %0.3f ns", wait_count, BOUND, $realtime);
      $error("revision B wait count over its bound");
      $finish;
    end
  end

  final begin
    $display("REVB %m: longest wait %0d, %0d refusals, %0d takeovers, %0d cycles with 8 or more FIFO words",
             longest, refusals, takeovers, high_cycles);
  end

endmodule

bind write_queue revb_monitor u_revb_monitor (
  .clk         (clk),
  .reset       (reset),
  .wait_count  (wait_count),
  .refused_now (refused_now),
  .take_bank   (take_bank),
  .fifo_high   (fifo_high)
);
