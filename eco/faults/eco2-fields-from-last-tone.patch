deliberate test bug: the configuration-good word's fields taken from bits 37:32 of the beat (last_tone)
Planted in the patched RTL copy for the bench's fault check; never apply to rtl/.

--- a/build/eco2/src/rtl/pie_packet.sv
+++ b/build/eco2/src/rtl/pie_packet.sv
@@ -195,7 +195,7 @@
     end else if (matrix_out_of_range) begin
       parser_status_data = {STS_RANGE, 16'h0, header_tone};
     end else if (config_good) begin
-      parser_status_data = {STS_CONFIG_OK, 22'h0, beat[5], beat[4], beat[3:0]};
+      parser_status_data = {STS_CONFIG_OK, 22'h0, beat[37], beat[36], beat[35:32]};
     end else begin
       parser_status_data = {STS_CONFIG_BAD, 28'h0};
     end
