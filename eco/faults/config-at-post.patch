deliberate test bug: the commit word takes the configuration of the set it just drained at the time of posting
Planted in the patched RTL copy for the bench's fault check; never apply to rtl/.

--- a/build/eco/src/rtl/pie_coef_port.sv
+++ b/build/eco/src/rtl/pie_coef_port.sv
@@ -28,6 +28,8 @@
   input  logic                   cmd_xh,
   input  logic [ITERATION_W-1:0] cmd_iterations,
   input  logic                   cmd_warm,
+  input  logic [ITERATION_W-1:0] posted_iterations,
+  input  logic                   posted_warm,
   output logic                   rd_word_valid,
   output logic [6:0]             rd_word_index,
   output logic [WORD_W-1:0]      rd_word_data,
@@ -350,7 +352,7 @@
   end
 
   assign post_valid = post_valid_q;
-  assign post_data = {STS_COMMIT, 10'h0, xh_q, warm_q, iterations_q, tone_q};
+  assign post_data = {STS_COMMIT, 10'h0, xh_q, posted_warm, posted_iterations, tone_q};
   assign drain_done = (state_q == COMMIT_WAIT) && request_accepted_q;
 
   // transfer sequence
--- a/build/eco/src/rtl/pie_sequencer.sv
+++ b/build/eco/src/rtl/pie_sequencer.sv
@@ -31,6 +31,8 @@
   output logic              cmd_xh,
   output logic [ITERATION_W-1:0] cmd_iterations,
   output logic              cmd_warm,
+  output logic [ITERATION_W-1:0] posted_iterations,
+  output logic              posted_warm,
   input  logic              rd_word_valid,
   input  logic [6:0]        rd_word_index,
   input  logic [WORD_W-1:0] rd_word_data,
@@ -240,6 +242,8 @@
   assign cmd_xh = drain_due ? result_xh[drain_set] : tone_xh[read_set];
   assign cmd_iterations = result_iterations[drain_set];
   assign cmd_warm = result_warm[drain_set];
+  assign posted_iterations = result_iterations[!drain_set];
+  assign posted_warm = result_warm[!drain_set];
   assign command_accept = cmd_valid && cmd_ready;
 
   always_ff @(posedge clk) begin
--- a/build/eco/src/rtl/pie_top.sv
+++ b/build/eco/src/rtl/pie_top.sv
@@ -123,6 +123,8 @@
   logic              cmd_xh;
   logic [ITERATION_W-1:0] cmd_iterations;
   logic              cmd_warm;
+  logic [ITERATION_W-1:0] posted_iterations;
+  logic              posted_warm;
   logic              rd_word_valid;
   logic [6:0]        rd_word_index;
   logic [WORD_W-1:0] rd_word_data;
@@ -153,6 +155,8 @@
     .cmd_xh(cmd_xh),
     .cmd_iterations(cmd_iterations),
     .cmd_warm(cmd_warm),
+    .posted_iterations(posted_iterations),
+    .posted_warm(posted_warm),
     .rd_word_valid(rd_word_valid),
     .rd_word_index(rd_word_index),
     .rd_word_data(rd_word_data),
@@ -211,6 +215,8 @@
     .cmd_xh(cmd_xh),
     .cmd_iterations(cmd_iterations),
     .cmd_warm(cmd_warm),
+    .posted_iterations(posted_iterations),
+    .posted_warm(posted_warm),
     .rd_word_valid(rd_word_valid),
     .rd_word_index(rd_word_index),
     .rd_word_data(rd_word_data),
