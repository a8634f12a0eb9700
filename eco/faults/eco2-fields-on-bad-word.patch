deliberate test bug: the configuration fields also sent in the configuration-bad word
Planted in the patched RTL copy for the bench's fault check; never apply to rtl/.

--- a/build/eco2/src/rtl/pie_packet.sv
+++ b/build/eco2/src/rtl/pie_packet.sv
@@ -197,7 +197,7 @@
     end else if (config_good) begin
       parser_status_data = {STS_CONFIG_OK, 22'h0, beat[5], beat[4], beat[3:0]};
     end else begin
-      parser_status_data = {STS_CONFIG_BAD, 28'h0};
+      parser_status_data = {STS_CONFIG_BAD, 22'h0, beat[5], beat[4], beat[3:0]};
     end
   end
 
