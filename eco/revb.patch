Revision B: a write refused 16 times takes its bank ahead of the read

--- a/rtl/stripe/output_fifo.v
+++ b/rtl/stripe/output_fifo.v
@@ -12,6 +12,7 @@
   input  wire             grant_valid,
   input  wire [9:0]       grant_words,
   output wire             word_sent,
+  output reg              level_high,
   output reg              out_valid,
   output reg  [95:0]      out_data
 );
@@ -122,6 +123,14 @@
       level <= level + {4'd0, push} - {4'd0, pop};
   end
 
+  // Register the compare with eight words for the write pick
+  always @(posedge clk) begin
+    if (reset)
+      level_high <= 1'b0;
+    else
+      level_high <= level >= 5'd8;
+  end
+
   // Drive the output from the FIFO head, or from the packer when the FIFO is empty
   always @(*) begin
     head_data = 96'd0;
--- a/rtl/stripe/replay_sequencer.v
+++ b/rtl/stripe/replay_sequencer.v
@@ -9,6 +9,7 @@
   input  wire [10:0]   in_address,
   input  wire [9:0]    in_words,
   input  wire          word_sent,
+  input  wire          hold_reads,
   output reg  [1:0]    read_band,
   output reg  [7:0]    read_mark,
   output wire          seam,
@@ -106,9 +107,9 @@
   assign source_row_next = cursor_valid ? cursor_row + 8'd1 : start_row_next;
   assign source_words = cursor_valid ? cursor_words : start_words;
 
-  // Issue while the output FIFO has room for the pixel word
+  // Issue while the output FIFO has room for the pixel word and no write takes a bank
   assign seam_now = start && start_seam;
-  assign issue = (cursor_valid || (start && !start_seam)) && room != 5'd0;
+  assign issue = (cursor_valid || (start && !start_seam)) && room != 5'd0 && !hold_reads;
   assign consume = seam_now || (start && issue);
 
   // Step through the banks of the half
--- a/rtl/stripe/stripe.v
+++ b/rtl/stripe/stripe.v
@@ -78,6 +78,8 @@
   wire              word_sent;
   wire              refused;
   wire              band_hold;
+  wire              fifo_level_high;
+  wire              take_bank;
 
   wire              access;
   wire              access_write;
@@ -147,13 +149,15 @@
     .read_mark    (read_mark),
     .seam         (seam),
     .bank_busy    (read_enable),
+    .fifo_high    (fifo_level_high),
     .write_enable (write_enable),
     .write_row    (write_row),
     .write_data   (write_data),
     .credit       (wr_credit),
     .part_done    (part_done),
     .refused      (refused),
-    .band_hold    (band_hold)
+    .band_hold    (band_hold),
+    .take_bank    (take_bank)
   );
 
   // Read side
@@ -167,6 +171,7 @@
     .in_address       (request_address),
     .in_words         (request_words),
     .word_sent        (word_sent),
+    .hold_reads       (take_bank),
     .read_band        (read_band),
     .read_mark        (read_mark),
     .seam             (seam),
@@ -206,6 +211,7 @@
     .grant_valid (grant_valid_in),
     .grant_words (grant_words_in),
     .word_sent   (word_sent),
+    .level_high  (fifo_level_high),
     .out_valid   (out_valid),
     .out_data    (out_data)
   );
--- a/rtl/stripe/write_queue.v
+++ b/rtl/stripe/write_queue.v
@@ -12,13 +12,15 @@
   input  wire [7:0]  read_mark,
   input  wire        seam,
   input  wire [11:0] bank_busy,
+  input  wire        fifo_high,
   output reg  [11:0] write_enable,
   output reg  [7:0]  write_row,
   output reg  [63:0] write_data,
   output reg         credit,
   output reg  [11:0] part_done,
   output reg         refused,
-  output reg         band_hold
+  output reg         band_hold,
+  output wire        take_bank
 );
 
   localparam ENTRIES = 8;
@@ -38,6 +40,7 @@
   wire [ENTRIES*ENTRIES-1:0] older;
 
   reg  [11:0] arrived;
+  reg  [4:0]  wait_count;
 
   wire [2:0]  in_bank;
   wire [7:0]  in_row;
@@ -243,4 +246,21 @@
     end
   end
 
+  // Count refusals of the oldest write, up to 16. Band hold cycles neither count nor clear, and
+  // every other cycle without a refusal retires the oldest entry or finds the queue empty. The
+  // takeover clears the count, because the reads that it holds back let the write go next cycle.
+  always @(posedge clk) begin
+    if (reset)
+      wait_count <= 5'd0;
+    else if (take_bank)
+      wait_count <= 5'd0;
+    else if (refused_now && !wait_count[4])
+      wait_count <= wait_count + 5'd1;
+    else if (!refused_now && !band_hold_now)
+      wait_count <= 5'd0;
+  end
+
+  // Take the bank ahead of the read once the FIFO can cover the gap
+  assign take_bank = wait_count[4] && fifo_high;
+
 endmodule
