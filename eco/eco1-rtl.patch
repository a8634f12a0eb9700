diff --git a/rtl/pie_coef_port.sv b/rtl/pie_coef_port.sv
index 4842f28..e9c4793 100644
--- a/rtl/pie_coef_port.sv
+++ b/rtl/pie_coef_port.sv
@@ -10,6 +10,7 @@ module pie_coef_port
 (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   scan_en,
   output logic                   coef_req_valid,
   input  logic                   coef_req_ready,
   output logic [1:0]             coef_req_op,
@@ -25,6 +26,8 @@ module pie_coef_port
   input  logic                   cmd_write,
   input  logic [TONE_W-1:0]      cmd_tone,
   input  logic                   cmd_xh,
+  input  logic [ITERATION_W-1:0] cmd_iterations,
+  input  logic                   cmd_warm,
   output logic                   rd_word_valid,
   output logic [6:0]             rd_word_index,
   output logic [WORD_W-1:0]      rd_word_data,
@@ -81,6 +84,23 @@ module pie_coef_port
     end
   end
 
+  // configuration of a drained tone, for its commit status
+  logic [ITERATION_W-1:0] iterations_q;
+  logic                   warm_q;
+  logic                   config_clk;
+
+  pie_clock_gate u_config_gate (
+    .clk(clk),
+    .enable(command_accept),
+    .scan_en(scan_en),
+    .gated_clk(config_clk)
+  );
+
+  always_ff @(posedge config_clk) begin
+    iterations_q <= cmd_iterations;
+    warm_q <= cmd_warm;
+  end
+
   // request pins
   logic              request_valid_q;
   logic [1:0]        request_op_q;
@@ -330,7 +350,7 @@ module pie_coef_port
   end
 
   assign post_valid = post_valid_q;
-  assign post_data = {STS_COMMIT, 16'h0, tone_q};
+  assign post_data = {STS_COMMIT, 10'h0, xh_q, warm_q, iterations_q, tone_q};
   assign drain_done = (state_q == COMMIT_WAIT) && request_accepted_q;
 
   // transfer sequence
diff --git a/rtl/pie_sequencer.sv b/rtl/pie_sequencer.sv
index 91939e3..343be8c 100644
--- a/rtl/pie_sequencer.sv
+++ b/rtl/pie_sequencer.sv
@@ -11,6 +11,7 @@ module pie_sequencer
   input  logic clk,
   input  logic rst_n,
   input  logic stream_rst_n,
+  input  logic scan_en,
 
   // matrices from the stream
   input  logic                   mat_valid,
@@ -28,6 +29,8 @@ module pie_sequencer
   output logic              cmd_write,
   output logic [TONE_W-1:0] cmd_tone,
   output logic              cmd_xh,
+  output logic [ITERATION_W-1:0] cmd_iterations,
+  output logic              cmd_warm,
   input  logic              rd_word_valid,
   input  logic [6:0]        rd_word_index,
   input  logic [WORD_W-1:0] rd_word_data,
@@ -86,6 +89,8 @@ module pie_sequencer
   logic              result_pending [2];
   logic [TONE_W-1:0] result_tone [2];
   logic              result_xh [2];
+  logic [ITERATION_W-1:0] result_iterations [2];
+  logic              result_warm [2];
   logic [1:0]        result_role_bank [2];
 
   // stream order pointers
@@ -233,6 +238,8 @@ module pie_sequencer
   assign cmd_write = drain_due;
   assign cmd_tone = drain_due ? result_tone[drain_set] : tone_index[read_set];
   assign cmd_xh = drain_due ? result_xh[drain_set] : tone_xh[read_set];
+  assign cmd_iterations = result_iterations[drain_set];
+  assign cmd_warm = result_warm[drain_set];
   assign command_accept = cmd_valid && cmd_ready;
 
   always_ff @(posedge clk) begin
@@ -339,6 +346,27 @@ module pie_sequencer
         result_xh[set] <= tone_xh[set];
       end
     end
+
+    // configuration of the result, for its commit status
+    logic result_clk;
+
+    pie_clock_gate u_result_gate (
+      .clk(clk),
+      .enable(tone_finished && (finished_set == 1'(set))),
+      .scan_en(scan_en),
+      .gated_clk(result_clk)
+    );
+
+    logic [ITERATION_W-1:0] iterations_q;
+    logic                   warm_q;
+
+    always_ff @(posedge result_clk) begin
+      iterations_q <= tone_iterations[set];
+      warm_q <= tone_warm[set];
+    end
+
+    assign result_iterations[set] = iterations_q;
+    assign result_warm[set] = warm_q;
   end
 
   // bank requests
diff --git a/rtl/pie_top.sv b/rtl/pie_top.sv
index ba29bb2..5562c97 100644
--- a/rtl/pie_top.sv
+++ b/rtl/pie_top.sv
@@ -121,6 +121,8 @@ module pie_top
   logic              cmd_write;
   logic [TONE_W-1:0] cmd_tone;
   logic              cmd_xh;
+  logic [ITERATION_W-1:0] cmd_iterations;
+  logic              cmd_warm;
   logic              rd_word_valid;
   logic [6:0]        rd_word_index;
   logic [WORD_W-1:0] rd_word_data;
@@ -133,6 +135,7 @@ module pie_top
   pie_coef_port u_coef_port (
     .clk(clk),
     .rst_n(core_rst_n),
+    .scan_en(scan_en),
     .coef_req_valid(coef_req_valid),
     .coef_req_ready(coef_req_ready),
     .coef_req_op(coef_req_op),
@@ -148,6 +151,8 @@ module pie_top
     .cmd_write(cmd_write),
     .cmd_tone(cmd_tone),
     .cmd_xh(cmd_xh),
+    .cmd_iterations(cmd_iterations),
+    .cmd_warm(cmd_warm),
     .rd_word_valid(rd_word_valid),
     .rd_word_index(rd_word_index),
     .rd_word_data(rd_word_data),
@@ -190,6 +195,7 @@ module pie_top
     .clk(clk),
     .rst_n(core_rst_n),
     .stream_rst_n(stream_rst_n),
+    .scan_en(scan_en),
     .mat_valid(mat_valid),
     .mat_ready(mat_ready),
     .mat_data(mat_data),
@@ -203,6 +209,8 @@ module pie_top
     .cmd_write(cmd_write),
     .cmd_tone(cmd_tone),
     .cmd_xh(cmd_xh),
+    .cmd_iterations(cmd_iterations),
+    .cmd_warm(cmd_warm),
     .rd_word_valid(rd_word_valid),
     .rd_word_index(rd_word_index),
     .rd_word_data(rd_word_data),
