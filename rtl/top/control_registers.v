// Top control and status registers
module control_registers (
  input  wire        ring_clk,
  input  wire        ring_reset,
  input  wire        core_reset_ring,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output wire        ring_out_valid,
  output wire [7:0]  ring_out_data,

  input  wire        clk,
  input  wire        core_reset,
  input  wire        ring_reset_core,

  input  wire        link_stall,
  input  wire        overrun,
  input  wire        corrected,
  input  wire [3:0]  corrected_count,
  input  wire        uncorrectable,
  input  wire        descriptor_error,
  input  wire        frame_dropped,
  input  wire        frame_done,

  output reg  [31:0] te_window
);

  localparam [7:0]  ID_ADDRESS         = 8'h00;
  localparam [7:0]  TE_WINDOW_ADDRESS  = 8'h01;
  localparam [7:0]  LINK_STALL_ADDRESS = 8'h02;

  localparam [31:0] ID_VALUE = 32'h4252_4431;
  localparam [31:0] TE_WINDOW_RESET = 32'd61440;

  // Counters from LINK_STALL to FRAMES_DONE, in address order
  localparam COUNTERS = 7;

  wire        access;
  wire        access_write;
  wire [7:0]  access_address;
  wire [31:0] access_write_data;
  reg  [31:0] access_read_data;

  reg  [6:0]  event_pulse;
  reg  [3:0]  event_amount;
  wire [31:0] counter [0:COUNTERS-1];

  integer k;

  ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .core_reset_ring   (core_reset_ring),
    .in_valid          (ring_in_valid),
    .in_data           (ring_in_data),
    .out_valid         (ring_out_valid),
    .out_data          (ring_out_data),
    .clk               (clk),
    .core_reset        (core_reset),
    .ring_reset_core   (ring_reset_core),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  // Register the events where they arrive
  always @(posedge clk) begin
    if (core_reset) begin
      event_pulse <= 7'd0;
    end else begin
      event_pulse[0] <= link_stall;
      event_pulse[1] <= overrun;
      event_pulse[2] <= corrected;
      event_pulse[3] <= uncorrectable;
      event_pulse[4] <= descriptor_error;
      event_pulse[5] <= frame_dropped;
      event_pulse[6] <= frame_done;
    end
  end

  always @(posedge clk) begin
    if (corrected)
      event_amount <= corrected_count;
  end

  // Load the start window
  always @(posedge clk) begin
    if (core_reset)
      te_window <= TE_WINDOW_RESET;
    else if (access && access_write && access_address == TE_WINDOW_ADDRESS)
      te_window <= access_write_data;
  end

  // Count with saturation; a ring write in the same cycle wins
  genvar g;
  generate
    for (g = 0; g < COUNTERS; g = g + 1) begin : counting
      wire written;

      assign written = access && access_write && access_address == LINK_STALL_ADDRESS + g;

      status_counter u_counter (
        .clk        (clk),
        .reset      (core_reset),
        .load       (written),
        .load_value (access_write_data),
        .count      (event_pulse[g]),
        .amount     ((g == 2) ? event_amount : 4'd1),
        .value      (counter[g])
      );
    end
  endgenerate

  // Read the addressed register
  always @(*) begin
    access_read_data = 32'd0;
    if (access_address == ID_ADDRESS)
      access_read_data = ID_VALUE;
    if (access_address == TE_WINDOW_ADDRESS)
      access_read_data = te_window;
    for (k = 0; k < COUNTERS; k = k + 1) begin
      if (access_address == LINK_STALL_ADDRESS + k[7:0])
        access_read_data = counter[k];
    end
  end

endmodule
