deliberate test bug: the drain's configuration taken from its bank set's current tone instead of the result registers
Planted in the patched RTL copy for the bench's fault check; never apply to rtl/.

--- a/build/eco/src/rtl/pie_sequencer.sv
+++ b/build/eco/src/rtl/pie_sequencer.sv
@@ -238,8 +238,8 @@
   assign cmd_write = drain_due;
   assign cmd_tone = drain_due ? result_tone[drain_set] : tone_index[read_set];
   assign cmd_xh = drain_due ? result_xh[drain_set] : tone_xh[read_set];
-  assign cmd_iterations = result_iterations[drain_set];
-  assign cmd_warm = result_warm[drain_set];
+  assign cmd_iterations = tone_iterations[drain_set];
+  assign cmd_warm = tone_warm[drain_set];
   assign command_accept = cmd_valid && cmd_ready;
 
   always_ff @(posedge clk) begin
