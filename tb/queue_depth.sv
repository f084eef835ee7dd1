// Write queue depth monitor
module queue_depth;

  bridge_tb bench ();

  int most [0:3];
  int seven [0:3];
  int eight [0:3];
  int count [0:3];
  int last [0:3];

  initial begin
    for (int stripe = 0; stripe < 4; stripe++) begin
      most[stripe] = 0;
      seven[stripe] = 0;
      eight[stripe] = 0;
      last[stripe] = 0;
    end
  end

  // Count the valid entries of each stripe's queue
  always @(posedge bench.clk) begin
    count[0] = $countones(bench.dut.u_stripe0.u_write_queue.valid);
    count[1] = $countones(bench.dut.u_stripe1.u_write_queue.valid);
    count[2] = $countones(bench.dut.u_stripe2.u_write_queue.valid);
    count[3] = $countones(bench.dut.u_stripe3.u_write_queue.valid);
    for (int stripe = 0; stripe < 4; stripe++) begin
      if (count[stripe] >= 7 && count[stripe] > last[stripe])
        $display("QUEUE stripe %0d reaches %0d entries at cycle %0d", stripe, count[stripe], bench.cycle);
      if (count[stripe] > most[stripe])
        most[stripe] = count[stripe];
      last[stripe] = count[stripe];
      if (count[stripe] == 7)
        seven[stripe]++;
      if (count[stripe] == 8)
        eight[stripe]++;
    end
  end

  final begin
    for (int stripe = 0; stripe < 4; stripe++)
      $display("QUEUE stripe %0d: at most %0d entries, %0d cycles at 7, %0d cycles at 8", stripe,
               most[stripe], seven[stripe], eight[stripe]);
  end

endmodule
