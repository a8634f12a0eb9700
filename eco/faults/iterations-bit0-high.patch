deliberate test bug: bit 0 of the commit word's iteration count stuck at 1
Planted in the patched RTL copy for the bench's fault check; never apply to rtl/.

--- a/build/eco/src/rtl/pie_coef_port.sv
+++ b/build/eco/src/rtl/pie_coef_port.sv
@@ -97,7 +97,7 @@
   );
 
   always_ff @(posedge config_clk) begin
-    iterations_q <= cmd_iterations;
+    iterations_q <= cmd_iterations | 4'b0001;
     warm_q <= cmd_warm;
   end
 
