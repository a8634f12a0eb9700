diff --git a/designs/pie_top.json b/designs/pie_top.json
index 98d454c..0bf1a19 100644
--- a/designs/pie_top.json
+++ b/designs/pie_top.json
@@ -61,7 +61,7 @@
       "+test=model",
       "+test=warm",
       "+test=stall +seed=1",
-      "+test=iterations",
+      "+test=config_words",
       "+test=config_change",
       "+test=framing",
       "+test=core_reset",
diff --git a/model/pie_model.py b/model/pie_model.py
index 2622879..7850d55 100644
--- a/model/pie_model.py
+++ b/model/pie_model.py
@@ -172,6 +172,12 @@ def commit_status(tone, config):
             | (config.iterations << 12))
 
 
+def config_status(config):
+    """Configuration-good word, with the fields of the configuration that it accepts."""
+    return (status(STS_CONFIG_OK) | (int(config.store_xh) << 5) | (int(config.warm_start) << 4)
+            | config.iterations)
+
+
 # configuration
 
 class Config:
@@ -221,7 +227,7 @@ class Parser:
             config = Config(beat)
             if config.valid:
                 self.config = config
-                self.statuses.append(status(STS_CONFIG_OK))
+                self.statuses.append(config_status(config))
             else:
                 self.statuses.append(status(STS_CONFIG_BAD))
             self.state = "hunt"
diff --git a/model/test_pie_model.py b/model/test_pie_model.py
index 09ba009..8280d28 100644
--- a/model/test_pie_model.py
+++ b/model/test_pie_model.py
@@ -81,7 +81,7 @@ class Framing(unittest.TestCase):
         beats = model.matrix_packet(4, self.g) + model.config_packet(2, False, False, 0, 7)
         beats += model.matrix_packet(4, self.g)
         statuses, commits = model.run_stream(beats)
-        self.assertEqual(statuses, [model.status(model.STS_UNCONFIGURED, 4), model.status(model.STS_CONFIG_OK)])
+        self.assertEqual(statuses, [model.status(model.STS_UNCONFIGURED, 4), 0x70000002])
         self.assertEqual([tone for tone, _, _ in commits], [4])
 
     def test_configuration_rejects(self):
@@ -97,7 +97,7 @@ class Framing(unittest.TestCase):
         beats += model.matrix_packet(9, self.g)
         statuses, commits = model.run_stream(beats)
         # 1 header and 128 payload beats, then 2 after the rejected header
-        self.assertEqual(statuses, [model.status(model.STS_CONFIG_OK), model.status(model.STS_DISCARD, 129),
+        self.assertEqual(statuses, [0x70000001, model.status(model.STS_DISCARD, 129),
                                     model.status(model.STS_HEADER), model.status(model.STS_DISCARD, 2),
                                     model.status(model.STS_RANGE, 9)])
         self.assertEqual(commits, [])
@@ -157,5 +157,32 @@ class CommitStatus(unittest.TestCase):
         _, commits = model.run_stream(beats)
         self.assertEqual([word for _, _, word in commits], [0x10022003, 0x10022004, 0x10031005])
 
+
+class ConfigStatus(unittest.TestCase):
+    def test_fields(self):
+        config = model.Config(model.config_beat(15, False, True, 0, 4095))
+        self.assertEqual(model.config_status(config), 0x7000002F)
+        config = model.Config(model.config_beat(1, True, False, 7, 7))
+        self.assertEqual(model.config_status(config), 0x70000011)
+
+    def test_every_configuration(self):
+        beats = []
+        expected = []
+        for iterations in range(1, 16):
+            for warm_start in (False, True):
+                for store_xh in (False, True):
+                    beats += model.config_packet(iterations, warm_start, store_xh, 0, 7)
+                    expected.append(0x70000000 | (store_xh << 5) | (warm_start << 4) | iterations)
+        statuses, _ = model.run_stream(beats)
+        self.assertEqual(statuses, expected)
+
+    def test_rejects_stay_zero(self):
+        beats = model.config_packet(0, True, True, 0, 7) + model.config_packet(9, True, True, 8, 7)
+        beats += model.config_packet(9, True, True, 0, 7, reserved=1 << 6)
+        beats += model.config_packet(9, True, True, 0, 7, reserved=1 << 63)
+        statuses, _ = model.run_stream(beats)
+        self.assertEqual(statuses, [model.status(model.STS_CONFIG_BAD)] * 4)
+
+
 if __name__ == "__main__":
     unittest.main()
diff --git a/tb/README.rst b/tb/README.rst
index 51cfbfb..68795ee 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -30,9 +30,10 @@ are checked as two ordered sequences, since the order in which they merge depend
 
 Every status word is compared in all 32 bits. The model takes a tone's configuration when it accepts the tone's
 matrix header and keeps it with the tone, so the commit word that it expects carries ``store_xh``, ``warm_start`` and
-``iterations`` of that configuration in bits 17, 16 and 15:12, whatever configurations follow. Bits 27:18 of a commit
-word and bits 27:12 of every other word must be zero. At the end of each run the bench prints the values of the three
-fields that its commit words showed (``commit words: ...``).
+``iterations`` of that configuration in bits 17, 16 and 15:12, whatever configurations follow. The configuration-good
+word carries the same fields of the configuration that it accepts in bits 5, 4 and 3:0, and the configuration-bad
+word has bits 27:0 at zero. Bits 27:18 of a commit word and bits 27:12 of every other word must be zero. At the end
+of each run the bench prints the values of the three fields that its commit words showed (``commit words: ...``).
 
 Around a reset, words that were in flight may be lost with the FIFOs, so the model marks them optional. A tone whose
 last beat arrived less than 150 ns before a fabric reset may still be in the FIFO and is optional too, and every
@@ -59,8 +60,13 @@ Run                                 What it covers
                                     store read from an X^H matrix
 ``+test=stall +seed=1``             long stops of ``coef_wr_ready``, ``coef_req_ready``, ``coef_rd_valid``, ``est_valid``
                                     and ``sts_ready`` (the stream must stop), then random stalls on all five
-``+test=iterations``                1, 3 and 15 iterations, gaps longer than a tone between and inside packets, dropped
-                                    packets (out of range, bad marker, short preamble) between tones
+``+test=config_words``              1, 3 and 15 iterations, gaps longer than a tone between and inside packets, dropped
+                                    packets (out of range, bad marker, short preamble) between tones; then 60 good
+                                    configurations, every iteration count with each pair of ``warm_start`` and
+                                    ``store_xh``, with a reject after every fifth (iteration count 0, ``first_tone``
+                                    above ``last_tone``, the lowest and highest bit of each reserved field, bits 15:6
+                                    and 63:44 in full) and two tones after every fourth, one just outside the new
+                                    range and one at its end, under random ``sts_ready`` stalls
 ``+test=config_change``             configurations that change while earlier tones are loaded, computing or waiting to
                                     be drained: two good ones back to back and a rejected one between tones; a held
                                     ``coef_wr_ready`` with the next tone computed and two more loaded into the sets
@@ -98,15 +104,16 @@ Run                                 What it covers
                                     every round
 ==================================  ====================================================================================
 
-The model run also compares each commit word with the one that the Python model wrote for the tone. The sign-off
-allows twelve runs, so the X^H cases run in ``+test=warm`` after the warm-start ones.
+The model run also compares each commit word with the one that the Python model wrote for the tone, and each
+configuration word with the Python model's. The sign-off allows twelve runs, so the X^H cases run in ``+test=warm``
+after the warm-start ones, and the iteration cases in ``+test=config_words`` before its configurations.
 
 =================  ==============  ==============  ==============
 Run                ``warm_start``  ``store_xh``    ``iterations``
 =================  ==============  ==============  ==============
+config_words       0, 1            0, 1            1 to 15
 config_change      0, 1            0, 1            1, 2, 3, 15
 model              0, 1            0, 1            1, 2, 3, 15
-iterations         0, 1            0, 1            1, 2, 3, 15
 warm               0, 1            0, 1            1, 2, 3
 =================  ==============  ==============  ==============
 
@@ -116,6 +123,10 @@ prints ``FIGURE config_commits N``, the number of commit words that matched thei
 for each tone that it sends). The other
 runs see both flag values too, except ``workload`` (0 and 0, two iterations) and ``core_reset`` (``store_xh`` 0).
 
+``+test=config_words`` fails unless each of the 72 configuration words of its second part matched in full, and
+unless its commit words show every iteration count from 1 to 15 and both values of each flag, so that every count is
+seen at work in a tone. It prints ``FIGURE config_words N``, the number of configuration words that matched (72).
+
 Every run checks the protocol throughout: ``est_ready`` and ``sts_valid`` low while a reset is held, every
 coefficient valid and ``coef_rd_ready`` low during a core reset, valid and data stable until the transfer on
 ``sts``, ``coef_req`` and ``coef_wr``, one coefficient transfer at a time, write beats only inside a write, exactly 64
diff --git a/tb/pie_tb.sv b/tb/pie_tb.sv
index c1f59c7..1ead726 100644
--- a/tb/pie_tb.sv
+++ b/tb/pie_tb.sv
@@ -437,7 +437,7 @@ module pie_tb;
           config_xh = beat[5];
           config_first = int'(beat[27:16]);
           config_last = int'(beat[43:32]);
-          expect_status(STS_CONFIG_OK, 0, uncertain);
+          expect_status(STS_CONFIG_OK, int'(beat[5:0]), uncertain);
         end else begin
           expect_status(STS_CONFIG_BAD, 0, uncertain);
         end
@@ -657,6 +657,7 @@ module pie_tb;
   bit          seen_xh [16];
   bit          seen_iterations [16];
   int          commit_words_matched = 0;
+  int          config_words_matched = 0;
 
   function automatic string values_seen(input bit seen [16], input int count);
     string text;
@@ -699,6 +700,7 @@ module pie_tb;
       if (parser_expect.size() > 0 && parser_expect[0].word == word) begin
         void'(parser_expect.pop_front());
         found = 1'b1;
+        config_words_matched += (word[31:28] == STS_CONFIG_OK || word[31:28] == STS_CONFIG_BAD) ? 1 : 0;
       end
       if (test == "model") begin
         if (case_status_next > int'(case_status[0]) || case_status[case_status_next] != word) begin
@@ -1246,6 +1248,81 @@ module pie_tb;
     $display("FIGURE config_commits %0d", commit_words_matched);
   endtask
 
+  task automatic run_config_words();
+    int          words_before;
+    int          words_sent;
+    int          iterations;
+    bit          warm_start;
+    bit          store_xh;
+    int          first_tone;
+    int          last_tone;
+    logic [63:0] reject;
+
+    // Every iteration count with every pair of flags, a reject after every fifth and two tones after every fourth,
+    // one just out of range and one in it. A reject has another iteration count and both flags inverted, so one
+    // that took effect would show in the commit word and result of the tones after it.
+    words_before = config_words_matched;
+    words_sent = 0;
+    sts_stall_percent = 30;
+    for (int n = 0; n < 60; n++) begin
+      iterations = n % 15 + 1;
+      warm_start = 1'((n / 15) % 2);
+      store_xh = 1'(n / 30);
+      first_tone = 67 * n;
+      last_tone = first_tone + n % 8;
+      send_config(iterations, warm_start, store_xh, first_tone, last_tone);
+      words_sent++;
+
+      if (n % 5 == 4) begin
+        reject = config_beat(iterations % 15 + 1, !warm_start, !store_xh, first_tone, last_tone);
+        case (n / 5)
+          0: reject[3:0] = 4'h0;
+          1: reject[43:32] = 12'(first_tone - 1);
+          2: reject[6] = 1'b1;
+          3: reject[15] = 1'b1;
+          4: reject[28] = 1'b1;
+          5: reject[31] = 1'b1;
+          6: reject[44] = 1'b1;
+          7: reject[63] = 1'b1;
+          8: begin
+            reject[3:0] = 4'h0;
+            reject[43:32] = 12'(first_tone - 1);
+          end
+          9: begin
+            reject[27:16] = 12'hfff;
+            reject[43:32] = 12'h0;
+          end
+          10: reject[15:6] = '1;
+          default: reject[63:44] = '1;
+        endcase
+        send_preamble(PREAMBLE_BEATS);
+        send_beat(header(PKT_CONFIG, 0));
+        send_beat(reject);
+        words_sent++;
+      end
+
+      if (n % 4 == 3) begin
+        send_matrix(last_tone + 1, random_g(400));
+        send_matrix(last_tone, random_g(400));
+      end
+    end
+    wait_idle();
+    stalls_off();
+
+    if (config_words_matched - words_before != words_sent) begin
+      fail($sformatf("%0d of %0d configuration words matched", config_words_matched - words_before, words_sent));
+    end
+    for (int n = 1; n < 16; n++) begin
+      if (!seen_iterations[n]) begin
+        fail($sformatf("no commit word with %0d iterations", n));
+      end
+    end
+    if (!(seen_warm[0] && seen_warm[1] && seen_xh[0] && seen_xh[1])) begin
+      fail("the commit words did not cover both values of warm_start and store_xh");
+    end
+    $display("FIGURE config_words %0d", config_words_matched - words_before);
+  endtask
+
   task automatic run_framing();
     matrix_t g;
     g = random_g(400);
@@ -1689,8 +1766,11 @@ module pie_tb;
         run_xh();
       end
       "stall": run_stall();
-      "iterations": run_iterations();
       "config_change": run_config_change();
+      "config_words": begin
+        run_iterations();
+        run_config_words();
+      end
       "framing": run_framing();
       "core_reset": run_core_reset();
       "fab_reset": run_fab_reset();
diff --git a/tests/cases/model_status.hex b/tests/cases/model_status.hex
index e85807d..e5f9468 100644
--- a/tests/cases/model_status.hex
+++ b/tests/cases/model_status.hex
@@ -1,15 +1,15 @@
 // generated by python3 model/gen_cases.py, do not edit; word 0 is the count
 0000000d
 30000003
-70000000
+70000002
 40000000
 50000080
-70000000
+70000033
 20000009
-70000000
-70000000
-70000000
-70000000
+70000021
+70000032
+7000001f
+70000001
 60000000
-70000000
+7000001f
 60000000
diff --git a/tests/run_bench.sh b/tests/run_bench.sh
index 6e422f1..e0621b9 100755
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -24,7 +24,7 @@ runs=(
   "+test=model"
   "+test=warm"
   "+test=stall +seed=1"
-  "+test=iterations"
+  "+test=config_words"
   "+test=config_change"
   "+test=framing"
   "+test=core_reset"
diff --git a/tests/unit/stream/pie_packet_tb.sv b/tests/unit/stream/pie_packet_tb.sv
index 0ba3b54..80c9616 100644
--- a/tests/unit/stream/pie_packet_tb.sv
+++ b/tests/unit/stream/pie_packet_tb.sv
@@ -184,7 +184,7 @@ module pie_packet_tb;
         good = (beat[3:0] != 0) && (beat[15:6] == 0) && (beat[31:28] == 0) && (beat[63:44] == 0)
                && (beat[27:16] <= beat[43:32]);
         if (good) begin
-          expected_status.push_back({STS_CONFIG_OK, 28'h0});
+          expected_status.push_back({STS_CONFIG_OK, 22'h0, beat[5:0]});
           model_config_valid = 1'b1;
           model_iterations = beat[3:0];
           model_warm = beat[4];
