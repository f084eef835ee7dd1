// Register ring node
module ring_node (
  input  wire        ring_clk,
  input  wire        ring_reset,
  input  wire        core_reset_ring,
  input  wire        in_valid,
  input  wire [7:0]  in_data,
  output reg         out_valid,
  output reg  [7:0]  out_data,
  input  wire        clk,
  input  wire        core_reset,
  input  wire        ring_reset_core,
  output reg         access,
  output reg         access_write,
  output reg  [7:0]  access_address,
  output reg  [31:0] access_write_data,
  input  wire [31:0] access_read_data
);

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] CAPTURE = 3'd1;
  localparam [2:0] REQUEST = 3'd2;
  localparam [2:0] RELEASE = 3'd3;
  localparam [2:0] SEND    = 3'd4;

  reg  [2:0]  state;
  reg  [2:0]  in_index;
  reg  [2:0]  send_index;
  reg         passing;
  reg         failed;
  reg         request;
  reg  [5:0]  header;
  reg  [7:0]  address;
  reg  [31:0] data;
  reg  [7:0]  send_byte;

  reg         acknowledge;
  reg  [31:0] read_hold;

  wire        acknowledge_ring;
  wire        request_core;

  wire        first_byte;
  wire [2:0]  in_hop;
  wire        in_flagged;
  wire        serve;
  wire        forward_first;
  wire        forward;
  wire        sending;
  wire [7:0]  passed_header;
  wire        captured;
  wire        reset_seen;
  wire        served;
  wire        core_blocked;
  wire        start;

  // Decode incoming byte
  assign first_byte = in_valid && in_index == 3'd0;
  assign in_hop = in_data[2:0];
  assign in_flagged = in_data[6] || in_data[7];
  assign serve = first_byte && state == IDLE && in_hop == 3'd0 && !in_flagged;

  // Forward only while idle; a packet that meets a busy node is dropped
  assign forward_first = first_byte && state == IDLE && !serve;
  assign forward = forward_first || (in_valid && in_index != 3'd0 && passing);
  assign sending = state == SEND;

  // Decrement hop of an unserved packet
  assign passed_header[7:3] = in_data[7:3];
  assign passed_header[2:0] = (in_hop != 3'd0 && !in_flagged) ? in_hop - 3'd1 : in_hop;

  // Service events
  assign captured = state == CAPTURE && in_valid && in_index == 3'd5;
  assign reset_seen = failed || core_reset_ring;
  assign served = state == REQUEST && !reset_seen && acknowledge_ring;

  // Count bytes of the incoming packet
  always @(posedge ring_clk) begin
    if (ring_reset || !in_valid)
      in_index <= 3'd0;
    else if (in_index == 3'd5)
      in_index <= 3'd0;
    else
      in_index <= in_index + 3'd1;
  end

  // Mark a packet in transit
  always @(posedge ring_clk) begin
    if (ring_reset)
      passing <= 1'b0;
    else if (first_byte)
      passing <= forward_first;
  end

  // Step the service
  always @(posedge ring_clk) begin
    if (ring_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (serve)
            state <= CAPTURE;
        CAPTURE:
          if (!in_valid)
            state <= IDLE;
          else if (in_index == 3'd5)
            state <= REQUEST;
        REQUEST:
          if (reset_seen || acknowledge_ring)
            state <= RELEASE;
        RELEASE:
          if (!acknowledge_ring)
            state <= SEND;
        SEND:
          if (send_index == 3'd5)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // Note a core reset from the first byte until the acknowledge
  always @(posedge ring_clk) begin
    if (ring_reset)
      failed <= 1'b0;
    else if (serve)
      failed <= core_reset_ring;
    else if ((state == CAPTURE || state == REQUEST) && core_reset_ring)
      failed <= 1'b1;
  end

  // Raise the request one cycle after the packet is complete, so the
  // address and data have settled a full ring cycle before the core samples them
  always @(posedge ring_clk) begin
    if (ring_reset || core_reset_ring)
      request <= 1'b0;
    else
      request <= state == REQUEST && !failed && !acknowledge_ring;
  end

  // Capture the packet
  always @(posedge ring_clk) begin
    if (serve)
      header <= in_data[5:0];
  end

  always @(posedge ring_clk) begin
    if (state == CAPTURE && in_valid && in_index == 3'd1)
      address <= in_data;
  end

  // Read data replaces the payload only on a served read
  always @(posedge ring_clk) begin
    if (state == CAPTURE && in_valid && in_index == 3'd2)
      data[7:0] <= in_data;
    if (state == CAPTURE && in_valid && in_index == 3'd3)
      data[15:8] <= in_data;
    if (state == CAPTURE && in_valid && in_index == 3'd4)
      data[23:16] <= in_data;
    if (captured)
      data[31:24] <= in_data;
    if (served && !header[3])
      data <= read_hold;
  end

  // Count outgoing bytes
  always @(posedge ring_clk) begin
    if (ring_reset)
      send_index <= 3'd0;
    else if (sending && send_index == 3'd5)
      send_index <= 3'd0;
    else if (sending)
      send_index <= send_index + 3'd1;
  end

  // Select outgoing byte
  always @(*) begin
    case (send_index)
      3'd0:    send_byte = {failed, !failed, header[5:0]};
      3'd1:    send_byte = address;
      3'd2:    send_byte = data[7:0];
      3'd3:    send_byte = data[15:8];
      3'd4:    send_byte = data[23:16];
      default: send_byte = data[31:24];
    endcase
  end

  // Drive the ring output
  always @(posedge ring_clk) begin
    if (ring_reset)
      out_valid <= 1'b0;
    else
      out_valid <= forward || sending;
  end

  always @(posedge ring_clk) begin
    if (sending)
      out_data <= send_byte;
    else if (forward_first)
      out_data <= passed_header;
    else if (forward)
      out_data <= in_data;
  end

  // Cross the handshake
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // Start one access for each request
  assign core_blocked = core_reset || ring_reset_core;
  assign start = request_core && !acknowledge && !access && !core_blocked;

  always @(posedge clk) begin
    if (core_blocked)
      access <= 1'b0;
    else
      access <= start;
  end

  always @(posedge clk) begin
    if (start) begin
      access_write <= header[3];
      access_address <= address;
      access_write_data <= data;
    end
  end

  // Acknowledge with the read data already held
  always @(posedge clk) begin
    if (access)
      read_hold <= access_read_data;
  end

  always @(posedge clk) begin
    if (core_blocked)
      acknowledge <= 1'b0;
    else if (access)
      acknowledge <= 1'b1;
    else if (!request_core)
      acknowledge <= 1'b0;
  end

endmodule
