deliberate test bug: the port's configuration register loads every cycle, so it follows the next drain set
Planted in the patched RTL copy for the bench's fault check; never apply to rtl/.

--- a/build/eco/src/rtl/pie_coef_port.sv
+++ b/build/eco/src/rtl/pie_coef_port.sv
@@ -91,7 +91,7 @@
 
   pie_clock_gate u_config_gate (
     .clk(clk),
-    .enable(command_accept),
+    .enable(1'b1),
     .scan_en(scan_en),
     .gated_clk(config_clk)
   );
