// Pixel packer and output FIFO
module output_fifo #(
  parameter OUT_FIFO_DEPTH = 16
) (
  input  wire             clk,
  input  wire             reset,
  input  wire [12*64-1:0] read_data,
  input  wire             data_valid,
  input  wire             data_pair,
  input  wire [11:0]      data_first,
  input  wire [11:0]      data_second,
  input  wire             grant_valid,
  input  wire [9:0]       grant_words,
  output wire             word_sent,
  output reg              out_valid,
  output reg  [95:0]      out_data
);

  localparam DEPTH = OUT_FIFO_DEPTH;

  integer bank;
  integer slot;

  reg  [63:0] first_word;
  reg  [63:0] second_word;

  reg         pack_valid;
  reg  [95:0] pack_data;
  reg  [31:0] carry_half;

  reg  [96*DEPTH-1:0] fifo_data;
  reg  [DEPTH-1:0]    write_select;
  reg  [DEPTH-1:0]    read_select;
  reg  [4:0]          level;
  reg  [95:0]         head_data;

  reg  [9:0]  granted;

  wire        fifo_empty;
  wire        send;
  wire        bypass;
  wire        push;
  wire        pop;

  // Select the words read this cycle
  always @(*) begin
    first_word = 64'd0;
    second_word = 64'd0;
    for (bank = 0; bank < 12; bank = bank + 1) begin
      first_word = first_word | ({64{data_first[bank]}} & read_data[64*bank +: 64]);
      second_word = second_word | ({64{data_second[bank]}} & read_data[64*bank +: 64]);
    end
  end

  // Pack three words into two pixel words
  always @(posedge clk) begin
    if (reset)
      pack_valid <= 1'b0;
    else
      pack_valid <= data_valid;
  end

  always @(posedge clk) begin
    if (data_valid && data_pair)
      pack_data <= {second_word[31:0], first_word};
    else if (data_valid)
      pack_data <= {first_word, carry_half};
  end

  always @(posedge clk) begin
    if (data_valid && data_pair)
      carry_half <= second_word[63:32];
  end

  // Send one word a cycle while granted
  assign fifo_empty = level == 5'd0;
  assign send = granted != 10'd0 && (!fifo_empty || pack_valid);
  assign bypass = send && fifo_empty;
  assign pop = send && !fifo_empty;
  assign push = pack_valid && !bypass;
  assign word_sent = send;

  always @(posedge clk) begin
    if (reset)
      granted <= 10'd0;
    else if (grant_valid)
      granted <= granted + grant_words - {9'd0, send};
    else
      granted <= granted - {9'd0, send};
  end

  // Store pixel words
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : store
      always @(posedge clk) begin
        if (push && write_select[entry])
          fifo_data[96*entry +: 96] <= pack_data;
      end
    end
  endgenerate

  // Advance the pointers and level
  always @(posedge clk) begin
    if (reset)
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
    else if (push)
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
  end

  always @(posedge clk) begin
    if (reset)
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
    else if (pop)
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
  end

  always @(posedge clk) begin
    if (reset)
      level <= 5'd0;
    else
      level <= level + {4'd0, push} - {4'd0, pop};
  end

  // Drive the output from the FIFO head, or from the packer when the FIFO is empty
  always @(*) begin
    head_data = 96'd0;
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin
      head_data = head_data | ({96{read_select[slot]}} & fifo_data[96*slot +: 96]);
    end
  end

  always @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= send;
  end

  always @(posedge clk) begin
    if (send)
      out_data <= fifo_empty ? pack_data : head_data;
  end

endmodule
