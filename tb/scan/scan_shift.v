// Scan shift driver and checker

module scan_shift #(
  parameter CHAINS = 9,
  parameter MAX_CYCLES = 4096
) (
  input  wire              clk,
  output reg  [CHAINS-1:0] scan_in,
  input  wire [CHAINS-1:0] scan_out
);

  reg [CHAINS-1:0] driven  [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] sampled [0:MAX_CYCLES-1];
  integer netlist_length [0:CHAINS-1];
  integer netlist_parity [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];

  reg [1023:0] chain_file;
  integer file;
  integer fields;
  integer index;
  integer length;
  integer parity;
  integer longest;
  integer flush;
  integer cycles;
  integer cycle;
  integer chain;
  integer first_change;
  integer unknown;
  integer compared;
  integer mismatches;
  integer failed;
  reg [CHAINS-1:0] bits;
  reg flushed;
  reg expected;

  initial begin
    scan_in = {CHAINS{1'b0}};
    failed = 0;

    // Read each chain's length and parity from the netlist trace
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      netlist_length[chain] = -1;
      netlist_parity[chain] = -1;
    end
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan_shift: no +chains file given");
      $display("SCAN FAIL");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("scan_shift: cannot read %0s", chain_file);
      $display("SCAN FAIL");
      $finish;
    end
    longest = 0;
    fields = $fscanf(file, "%d %d %d\n", index, length, parity);
    while (fields == 3) begin
      if (index >= 0 && index < CHAINS) begin
        netlist_length[index] = length;
        netlist_parity[index] = parity;
        if (length > longest)
          longest = length;
      end
      fields = $fscanf(file, "%d %d %d\n", index, length, parity);
    end
    $fclose(file);

    // Size the run from the longest chain, or a default when the trace found none
    if (longest == 0)
      longest = 600;
    flush = longest + 32;
    cycles = flush + longest + 256;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: %0d cycles needed, %0d allowed", cycles, MAX_CYCLES);
      $display("SCAN FAIL");
      $finish;
    end

    // Seed one pattern generator a chain
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      lfsr[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));

    // Flush every chain with zeros, then shift a one and a random tail
    $display("scan_shift: %0d chains, flush %0d cycles, pattern %0d cycles", CHAINS, flush,
             cycles - flush);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      sampled[cycle] = scan_out;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < flush) begin
          bits[chain] = 1'b0;
        end else if (cycle == flush) begin
          bits[chain] = 1'b1;
        end else begin
          lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'hA300_0001 : 32'd0);
          bits[chain] = lfsr[chain][0];
        end
      end
      driven[cycle] = bits;
      scan_in = bits;
      if (cycle % 500 == 0)
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
    end

    // Measure each chain and compare it with the netlist
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      unknown = 0;
      for (cycle = flush; cycle < cycles; cycle = cycle + 1) begin
        if (sampled[cycle][chain] !== 1'b0 && sampled[cycle][chain] !== 1'b1)
          unknown = unknown + 1;
      end
      flushed = sampled[flush][chain];
      first_change = -1;
      for (cycle = flush + 1; cycle < cycles && first_change < 0; cycle = cycle + 1) begin
        if (sampled[cycle][chain] !== flushed)
          first_change = cycle;
      end

      if (unknown > 0) begin
        $display("scan_shift: chain %0d: scan_out is X or Z in %0d cycles after the flush: FAIL",
                 chain, unknown);
        failed = failed + 1;
      end else if (first_change < 0) begin
        $display("scan_shift: chain %0d: scan_out holds %b for %0d cycles: FAIL", chain, flushed,
                 cycles - flush);
        failed = failed + 1;
      end else begin
        length = first_change - flush;
        compared = 0;
        mismatches = 0;
        for (cycle = first_change; cycle < cycles; cycle = cycle + 1) begin
          expected = driven[cycle - length][chain] ^ flushed;
          compared = compared + 1;
          if (sampled[cycle][chain] !== expected)
            mismatches = mismatches + 1;
        end
        if (mismatches > 0 || netlist_length[chain] != length || netlist_parity[chain] != flushed) begin
          $display("scan_shift: chain %0d: length %0d (netlist %0d), inverts %b (netlist %0d), %0d of %0d bits wrong: FAIL",
                   chain, length, netlist_length[chain], flushed, netlist_parity[chain],
                   mismatches, compared);
          failed = failed + 1;
        end else begin
          $display("scan_shift: chain %0d: length %0d (netlist %0d), inverts %b, %0d bits: pass",
                   chain, length, netlist_length[chain], flushed, compared);
        end
      end
    end

    if (failed > 0)
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
