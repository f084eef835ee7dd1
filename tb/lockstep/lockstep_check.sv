// Lockstep check against the frozen RTL
`define SAME(path) \
  if ((path) !== (reference.path)) \
    mismatch(`"path`", 128'(path), 128'(reference.path));

`define STRIPE_SAME(n) \
  `SAME(u_stripe``n.wr_credit) \
  `SAME(u_stripe``n.part_done) \
  `SAME(u_stripe``n.rq_credit) \
  `SAME(u_stripe``n.out_valid) \
  `SAME(u_stripe``n.out_data) \
  `SAME(u_stripe``n.ring_out_valid) \
  `SAME(u_stripe``n.ring_out_data) \
  `SAME(u_stripe``n.scan_out) \
  `SAME(u_stripe``n.u_write_queue.pick) \
  `SAME(u_stripe``n.u_bank_array.write_enable) \
  `SAME(u_stripe``n.u_bank_array.write_row) \
  `SAME(u_stripe``n.u_bank_array.write_data) \
  `SAME(u_stripe``n.u_bank_array.read_enable) \
  `SAME(u_stripe``n.u_bank_array.read_row) \
  `SAME(u_stripe``n.u_bank_array.read_row_next) \
  `SAME(u_stripe``n.u_bank_array.read_on_next_row)

module lockstep_check #(
  parameter SCAN_BITS = `LOCKSTEP_SCAN_BITS,
  parameter REFERENCE_SCAN_BITS = `LOCKSTEP_REFERENCE_SCAN_BITS
) (
  input wire        clk,
  input wire        rst_n,
  input wire        link_valid,
  input wire        link_start,
  input wire [63:0] link_data,
  input wire        panel_te,
  input wire        ring_clk,
  input wire        ring_rst_n,
  input wire        ring_in_valid,
  input wire [7:0]  ring_in_data,
  input wire        scan_en,
  input wire [SCAN_BITS-1:0] scan_in,
  input wire        pix_valid,
  input wire [10:0] pix_line,
  input wire [10:0] pix_col,
  input wire [95:0] pix_data,
  input wire        ring_out_valid,
  input wire [7:0]  ring_out_data,
  input wire [SCAN_BITS-1:0] scan_out
);

  longint cycle = 0;
  longint compared = 0;
  bit failed = 1'b0;

  // The copies can differ in scan width, so only the scan bits that both
  // have are driven and compared.
  localparam SHARED_SCAN_BITS = REFERENCE_SCAN_BITS < SCAN_BITS ? REFERENCE_SCAN_BITS : SCAN_BITS;
  wire [REFERENCE_SCAN_BITS-1:0] reference_scan_in = REFERENCE_SCAN_BITS'(scan_in[SHARED_SCAN_BITS-1:0]);

  // Frozen copy on the same inputs
  ref_bridge reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_valid     (link_valid),
    .link_start     (link_start),
    .link_data      (link_data),
    .pix_valid      (),
    .pix_line       (),
    .pix_col        (),
    .pix_data       (),
    .panel_te       (panel_te),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .scan_in        (reference_scan_in),
    .scan_out       ()
  );

  task automatic mismatch(input string name, input logic [127:0] current, input logic [127:0] frozen);
    $display("LOCKSTEP FAIL cycle %0d (%0.3f ns) %s: current %0h, frozen %0h",
             cycle, $realtime, name, current, frozen);
    failed = 1'b1;
    $fatal(1, "lockstep mismatch on %s", name);
  endtask

  // Compare before the edge takes effect
  always @(posedge clk) begin
    `SAME(pix_valid)
    `SAME(pix_line)
    `SAME(pix_col)
    `SAME(pix_data)
    `SAME(ring_out_valid)
    `SAME(ring_out_data)
    `SAME(scan_out[SHARED_SCAN_BITS-1:0])
    `STRIPE_SAME(0)
    `STRIPE_SAME(1)
    `STRIPE_SAME(2)
    `STRIPE_SAME(3)
    cycle <= cycle + 1;
    if (rst_n)
      compared <= compared + 1;
  end

  final begin
    if (!failed)
      $display("LOCKSTEP PASS %0d cycles compared, %0d out of reset", cycle, compared);
  end

endmodule

bind bridge lockstep_check u_lockstep_check (.*);
