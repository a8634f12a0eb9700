diff --git a/rtl/pie_packet.sv b/rtl/pie_packet.sv
index ce461a6..b00d6d9 100644
--- a/rtl/pie_packet.sv
+++ b/rtl/pie_packet.sv
@@ -195,7 +195,7 @@ module pie_packet
     end else if (matrix_out_of_range) begin
       parser_status_data = {STS_RANGE, 16'h0, header_tone};
     end else if (config_good) begin
-      parser_status_data = {STS_CONFIG_OK, 28'h0};
+      parser_status_data = {STS_CONFIG_OK, 22'h0, beat[5], beat[4], beat[3:0]};
     end else begin
       parser_status_data = {STS_CONFIG_BAD, 28'h0};
     end
