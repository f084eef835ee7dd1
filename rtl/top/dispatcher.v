// Write dispatcher to the stripes
module dispatcher (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         in_valid,
  input  wire         in_skip,
  input  wire         in_last,
  input  wire [1:0]   in_stripe,
  input  wire [1:0]   in_band,
  input  wire [10:0]  in_addr,
  input  wire [63:0]  in_data,
  output reg          in_ready,
  output wire         held,
  output reg  [3:0]   wr_valid,
  output reg  [3:0]   wr_last,
  output reg  [3:0]   wr_skip,
  output reg  [7:0]   wr_band,
  output reg  [43:0]  wr_addr,
  output reg  [255:0] wr_data,
  input  wire [3:0]   credit,
  input  wire [7:0]   known_read_band
);

  localparam [3:0] CREDITS = 4'd8;

  // Hold up to two words. The ready is a register that says there is room,
  // so the credit check stays out of the parser's enables. Words pass
  // straight through while the queue is empty.
  reg  [80:0] hold0;
  reg  [80:0] hold1;
  reg         hold_read;
  reg         hold_write;
  reg  [1:0]  hold_count;
  wire [80:0] incoming = {in_skip, in_last, in_stripe, in_band, in_addr, in_data};
  wire        accept = in_valid && in_ready;
  wire        queued = (hold_count != 2'd0);
  wire [80:0] head = queued ? (hold_read ? hold1 : hold0) : incoming;
  wire        head_valid = queued || accept;
  wire        head_skip = head[80];
  wire        head_last = head[79];
  wire [1:0]  head_stripe = head[78:77];
  wire [1:0]  head_band = head[76:75];
  wire [10:0] head_addr = head[74:64];
  wire [63:0] head_data = head[63:0];

  // Check the credit of the head word's stripe. A flag per stripe says that
  // its count is above zero, registered to keep the count's adder off this
  // path. A credit returning in this cycle is used at once, which closes the
  // loop in six cycles.
  reg  [15:0] credit_count;
  reg  [3:0]  credit_left;
  wire [3:0]  credit_now = credit_left | credit;

  // Hold every word and skip of a band three ahead of the read band that
  // any stripe is known to have reached. A stripe's 2-bit compare would take
  // the band after that for its read band, and a stripe with no part in the
  // bands between would receive it first. The held bands are kept as a
  // registered mask, so the test is one bit.
  reg  [3:0]  band_blocked;
  wire        send = head_valid && credit_now[head_stripe] && !band_blocked[head_band];
  wire        store = accept && !(send && !queued);
  wire        take_out = send && queued;

  assign held = (head_valid && !send) || (in_valid && !in_ready);

  always @(posedge clk) begin
    if (core_reset) begin
      hold_read <= 1'b0;
      hold_write <= 1'b0;
      hold_count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      if (store)
        hold_write <= !hold_write;
      if (take_out)
        hold_read <= !hold_read;
      hold_count <= hold_count + {1'b0, store} - {1'b0, take_out};
      in_ready <= (hold_count + {1'b0, store} - {1'b0, take_out}) < 2'd2;
    end
  end

  always @(posedge clk) begin
    if (store && !hold_write)
      hold0 <= incoming;
    if (store && hold_write)
      hold1 <= incoming;
  end

  // Block the band before each known read band
  genvar band;
  generate
    for (band = 0; band < 4; band = band + 1) begin : g_band
      localparam [1:0] NEXT = band + 1;

      always @(posedge clk) begin
        if (core_reset)
          band_blocked[band] <= band == 3;
        else
          band_blocked[band] <= known_read_band[1:0] == NEXT ||
                                known_read_band[3:2] == NEXT ||
                                known_read_band[5:4] == NEXT ||
                                known_read_band[7:6] == NEXT;
      end
    end
  endgenerate

  genvar stripe;
  generate
    for (stripe = 0; stripe < 4; stripe = stripe + 1) begin : g_stripe
      wire chosen = send && (head_stripe == stripe);

      // Load the send register
      always @(posedge clk) begin
        if (core_reset) begin
          wr_valid[stripe] <= 1'b0;
          wr_last[stripe] <= 1'b0;
          wr_skip[stripe] <= 1'b0;
        end else begin
          wr_valid[stripe] <= chosen;
          if (chosen) begin
            wr_last[stripe] <= head_last;
            wr_skip[stripe] <= head_skip;
          end
        end
      end

      always @(posedge clk) begin
        if (chosen) begin
          wr_band[2*stripe +: 2] <= head_band;
          wr_addr[11*stripe +: 11] <= head_addr;
          wr_data[64*stripe +: 64] <= head_data;
        end
      end

      // Take a credit per send and return one per pulse
      wire [3:0] count_next = credit_count[4*stripe +: 4] - {3'd0, chosen} + {3'd0, credit[stripe]};

      always @(posedge clk) begin
        if (core_reset) begin
          credit_count[4*stripe +: 4] <= CREDITS;
          credit_left[stripe] <= 1'b1;
        end else begin
          credit_count[4*stripe +: 4] <= count_next;
          credit_left[stripe] <= (count_next != 4'd0);
        end
      end
    end
  endgenerate

endmodule
