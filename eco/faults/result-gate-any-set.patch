deliberate test bug: the result registers of both bank sets load when a tone of either set finishes
Planted in the patched RTL copy for the bench's fault check; never apply to rtl/.

--- a/build/eco/src/rtl/pie_sequencer.sv
+++ b/build/eco/src/rtl/pie_sequencer.sv
@@ -352,7 +352,7 @@
 
     pie_clock_gate u_result_gate (
       .clk(clk),
-      .enable(tone_finished && (finished_set == 1'(set))),
+      .enable(tone_finished),
       .scan_en(scan_en),
       .gated_clk(result_clk)
     );
