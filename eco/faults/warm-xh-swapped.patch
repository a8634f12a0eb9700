deliberate test bug: warm_start and store_xh swapped in the commit word
Planted in the patched RTL copy for the bench's fault check; never apply to rtl/.

--- a/build/eco/src/rtl/pie_coef_port.sv
+++ b/build/eco/src/rtl/pie_coef_port.sv
@@ -350,7 +350,7 @@
   end
 
   assign post_valid = post_valid_q;
-  assign post_data = {STS_COMMIT, 10'h0, xh_q, warm_q, iterations_q, tone_q};
+  assign post_data = {STS_COMMIT, 10'h0, warm_q, xh_q, iterations_q, tone_q};
   assign drain_done = (state_q == COMMIT_WAIT) && request_accepted_q;
 
   // transfer sequence
