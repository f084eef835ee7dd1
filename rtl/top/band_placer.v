// Band placement of lines
module band_placer (
  input  wire        clk,
  input  wire        reset,
  input  wire        step,
  input  wire        frame_first,
  input  wire [39:0] width,
  output reg  [1:0]  band,
  output reg         new_band,
  output reg  [43:0] addr
);

  localparam [10:0] HALF_WORDS = 11'd1440;

  // Keep the words left in each half beside the fill, so that the overflow
  // test is one comparison.
  reg  [43:0] fill;
  reg  [43:0] room;
  reg         used;
  wire [3:0]  over;

  genvar stripe;
  generate
    for (stripe = 0; stripe < 4; stripe = stripe + 1) begin : g_over
      assign over[stripe] = ({1'b0, width[10*stripe +: 10]} > room[11*stripe +: 11]);
    end
  endgenerate

  wire open_band = frame_first ? used : (over != 4'b0000);

  // Place the line
  always @(posedge clk) begin
    if (reset) begin
      band <= 2'd0;
      new_band <= 1'b0;
      used <= 1'b0;
    end else if (step) begin
      used <= 1'b1;
      new_band <= open_band;
      if (open_band)
        band <= band + 2'd1;
    end
  end

  generate
    for (stripe = 0; stripe < 4; stripe = stripe + 1) begin : g_fill
      wire [10:0] line_words = {1'b0, width[10*stripe +: 10]};

      always @(posedge clk) begin
        if (reset) begin
          fill[11*stripe +: 11] <= 11'd0;
          room[11*stripe +: 11] <= HALF_WORDS;
        end else if (step && open_band) begin
          fill[11*stripe +: 11] <= line_words;
          room[11*stripe +: 11] <= HALF_WORDS - line_words;
        end else if (step) begin
          fill[11*stripe +: 11] <= fill[11*stripe +: 11] + line_words;
          room[11*stripe +: 11] <= room[11*stripe +: 11] - line_words;
        end
      end

      always @(posedge clk) begin
        if (step)
          addr[11*stripe +: 11] <= open_band ? 11'd0 : fill[11*stripe +: 11];
      end
    end
  endgenerate

endmodule
