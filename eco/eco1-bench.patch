diff --git a/designs/pie_top.json b/designs/pie_top.json
index 700c979..98d454c 100644
--- a/designs/pie_top.json
+++ b/designs/pie_top.json
@@ -60,9 +60,9 @@
       "+test=workload",
       "+test=model",
       "+test=warm",
-      "+test=xh",
       "+test=stall +seed=1",
       "+test=iterations",
+      "+test=config_change",
       "+test=framing",
       "+test=core_reset",
       "+test=fab_reset",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 98cf5b9..e7098f9 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -46,6 +46,14 @@ def build_stream(rng):
     beats += model.matrix_packet(12, saturating_g())
     beats += model.config_packet(2, True, True, 12, 12)
     beats += model.matrix_packet(12, random_g(rng))
+    # back-to-back configurations, of which only the last good one applies
+    beats += model.config_packet(15, True, False, 0, 4095)
+    beats += model.config_packet(1, False, False, 10, 20)
+    beats += model.matrix_packet(11, random_g(rng))
+    beats += model.config_packet(0, True, True, 0, 15)
+    beats += model.matrix_packet(11, random_g(rng))
+    beats += model.config_packet(15, True, False, 11, 11)
+    beats += model.matrix_packet(11, random_g(rng))
     beats += model.config_packet(2, False, False, 0, 15, reserved=1 << 50)
     beats += model.preamble()
     return beats
@@ -64,8 +72,8 @@ def main():
     beats = build_stream(rng)
     statuses, commits = model.run_stream(beats)
     commit_words = []
-    for tone, matrix in commits:
-        commit_words.append(tone)
+    for _, matrix, word in commits:
+        commit_words.append(word)
         commit_words += model.coef_beats(matrix)
     os.makedirs(CASES, exist_ok=True)
     write_hex("model_stream.hex", 16, beats)
diff --git a/model/pie_model.py b/model/pie_model.py
index bbc9643..2622879 100644
--- a/model/pie_model.py
+++ b/model/pie_model.py
@@ -166,6 +166,12 @@ def status(code, value=0):
     return (code << 28) | (value & 0xFFF)
 
 
+def commit_status(tone, config):
+    """Commit word of a tone, with the configuration that its matrix header was accepted with."""
+    return (status(STS_COMMIT, tone) | (int(config.store_xh) << 17) | (int(config.warm_start) << 16)
+            | (config.iterations << 12))
+
+
 # configuration
 
 class Config:
@@ -269,7 +275,7 @@ def process_tone(g, config, stored):
 
 
 def run_stream(beats, store=None):
-    """Statuses of the parser and commits, (tone, matrix as stored), for a stream without resets."""
+    """Statuses of the parser and commits, (tone, matrix as stored, commit word), for a stream without resets."""
     parser = Parser()
     for beat in beats:
         parser.feed(beat)
@@ -279,5 +285,5 @@ def run_stream(beats, store=None):
         stored = store.get(tone, store_initial(tone))
         result = process_tone(g, config, stored)
         store[tone] = result
-        commits.append((tone, result))
+        commits.append((tone, result, commit_status(tone, config)))
     return parser.statuses, commits
diff --git a/model/test_pie_model.py b/model/test_pie_model.py
index 5672e68..09ba009 100644
--- a/model/test_pie_model.py
+++ b/model/test_pie_model.py
@@ -82,7 +82,7 @@ class Framing(unittest.TestCase):
         beats += model.matrix_packet(4, self.g)
         statuses, commits = model.run_stream(beats)
         self.assertEqual(statuses, [model.status(model.STS_UNCONFIGURED, 4), model.status(model.STS_CONFIG_OK)])
-        self.assertEqual([tone for tone, _ in commits], [4])
+        self.assertEqual([tone for tone, _, _ in commits], [4])
 
     def test_configuration_rejects(self):
         beats = model.config_packet(0, False, False, 0, 7) + model.config_packet(1, False, False, 8, 7)
@@ -121,8 +121,9 @@ class WarmStart(unittest.TestCase):
         config = model.Config(model.config_beat(2, True, True, 5, 6))
         first = model.process_tone(g[0], config, model.store_initial(5))
         second = model.process_tone(g[1], config, first)
-        self.assertEqual(commits[0], (5, first))
-        self.assertEqual(commits[1], (5, second))
+        word = model.commit_status(5, config)
+        self.assertEqual(commits[0], (5, first, word))
+        self.assertEqual(commits[1], (5, second, word))
         x = model.newton_schulz(g[1], model.conjugate_transpose(first), 2)
         self.assertEqual(second, model.conjugate_transpose(x))
 
@@ -137,5 +138,24 @@ class WarmStart(unittest.TestCase):
         self.assertEqual(stored[1][0][1], 32767)
 
 
+class CommitStatus(unittest.TestCase):
+    def test_fields(self):
+        config = model.Config(model.config_beat(15, False, True, 0, 4095))
+        self.assertEqual(model.commit_status(0xABC, config), 0x1002FABC)
+        config = model.Config(model.config_beat(1, True, False, 0, 4095))
+        self.assertEqual(model.commit_status(7, config), 0x10011007)
+
+    def test_configuration_of_the_header(self):
+        g = model.identity()
+        beats = model.config_packet(15, True, False, 0, 7) + model.config_packet(2, False, True, 0, 7)
+        beats += model.matrix_packet(3, g)
+        # rejected, so the tone after it keeps the one in force
+        beats += model.config_packet(0, True, True, 0, 7)
+        beats += model.matrix_packet(4, g)
+        beats += model.config_packet(1, True, True, 0, 7)
+        beats += model.matrix_packet(5, g)
+        _, commits = model.run_stream(beats)
+        self.assertEqual([word for _, _, word in commits], [0x10022003, 0x10022004, 0x10031005])
+
 if __name__ == "__main__":
     unittest.main()
diff --git a/tb/README.rst b/tb/README.rst
index ba3d51b..e1b5e73 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -28,6 +28,12 @@ just before the swap, which is the latest result in stream order because tones c
 model follows every accepted beat and expects the status words in their order. Commit statuses and parser statuses
 are checked as two ordered sequences, since the order in which they merge depends on timing.
 
+Every status word is compared in all 32 bits. The model takes a tone's configuration when it accepts the tone's
+matrix header and keeps it with the tone, so the commit word that it expects carries ``store_xh``, ``warm_start`` and
+``iterations`` of that configuration in bits 17, 16 and 15:12, whatever configurations follow. Bits 27:18 of a commit
+word and bits 27:12 of every other word must be zero. At the end of each run the bench prints the values of the three
+fields that its commit words showed (``commit words: ...``).
+
 Around a reset, words that were in flight may be lost with the FIFOs, so the model marks them optional. A tone whose
 last beat arrived less than 150 ns before a fabric reset may still be in the FIFO and is optional too, and every
 tone in the engine is dropped by a core reset. Beats accepted while a reset input is low are parsed as optional and
@@ -48,13 +54,22 @@ Run                                 What it covers
 ``+test=model``                     the stream of ``tests/cases/`` with its commits and statuses from the Python model
 ``+test=warm``                      warm start with ranges of one, two and three tones (5 5, 5 6 5, 4 5 6 4 6 5 5), slow
                                     reads, 5 5 6 with the first result held back by ``coef_wr_ready``, a warm tone
-                                    after a cold one of the same index
-``+test=xh``                        X^H store with warm start off and on, a result that saturates (an imaginary part of -4
-                                    is stored as 4 - 2^-13), plain store read from an X^H matrix
+                                    after a cold one of the same index; then the X^H store with warm start off and on,
+                                    a result that saturates (an imaginary part of -4 is stored as 4 - 2^-13), plain
+                                    store read from an X^H matrix
 ``+test=stall +seed=1``             long stops of ``coef_wr_ready``, ``coef_req_ready``, ``coef_rd_valid``, ``est_valid``
                                     and ``sts_ready`` (the stream must stop), then random stalls on all five
 ``+test=iterations``                1, 3 and 15 iterations, gaps longer than a tone between and inside packets, dropped
                                     packets (out of range, bad marker, short preamble) between tones
+``+test=config_change``             configurations that change while earlier tones are loaded, computing or waiting to
+                                    be drained: two good ones back to back and a rejected one between tones; a held
+                                    ``coef_wr_ready`` with the next tone computed and two more loaded into the sets
+                                    whose results wait, each with a configuration that differs in every field from its
+                                    set's previous tone (the run fails unless at least four tones wait and the stream
+                                    has stopped); a held commit request with warm tones of one index; commit words held
+                                    in the port by a status FIFO full of configuration statuses while the other set
+                                    computes; then one to three configurations before each of ten tones under random
+                                    stalls
 ``+test=framing``                   unconfigured tones, configuration rejects, range, bad marker, unknown types, reserved
                                     header bits, payload of a rejected header, short and long preambles, short runs of
                                     ones, a short preamble after an all-ones configuration beat, a configuration while
@@ -81,6 +96,24 @@ Run                                 What it covers
                                     every round
 ==================================  ====================================================================================
 
+The model run also compares each commit word with the one that the Python model wrote for the tone. The sign-off
+allows twelve runs, so the X^H cases run in ``+test=warm`` after the warm-start ones.
+
+=================  ==============  ==============  ==============
+Run                ``warm_start``  ``store_xh``    ``iterations``
+=================  ==============  ==============  ==============
+config_change      0, 1            0, 1            1, 2, 3, 15
+model              0, 1            0, 1            1, 2, 3, 15
+iterations         0, 1            0, 1            1, 2, 3, 15
+warm               0, 1            0, 1            1, 2, 3
+=================  ==============  ==============  ==============
+
+The table gives the values seen in the commit words of the runs that show the most. ``+test=config_change`` fails
+unless its commit words show both values of ``warm_start`` and of ``store_xh`` and 1, 2 and 15 iterations, and it
+prints ``FIGURE config_commits N``, the number of commit words that matched their own tone's configuration (29, one
+for each tone that it sends). The other
+runs see both flag values too, except ``workload`` (0 and 0, two iterations) and ``core_reset`` (``store_xh`` 0).
+
 Every run checks the protocol throughout: ``est_ready`` and ``sts_valid`` low while a reset is held, every
 coefficient valid and ``coef_rd_ready`` low during a core reset, valid and data stable until the transfer on
 ``sts``, ``coef_req`` and ``coef_wr``, one coefficient transfer at a time, write beats only inside a write, exactly 64
@@ -99,5 +132,6 @@ Running
 ``--sim four-state`` runs the same list in the four-state simulator, ``--only NAME`` picks one run and ``--period NS`` changes the
 core clock. ``RTL_FILES`` replaces the RTL after the package, for a stand-in of ``pie_top``.
 
-The vectors are regenerated with ``python3 model/gen_cases.py``, and the model's own tests run with
-``python3 -m unittest`` in ``model/``.
+The model run reads its vectors from ``tests/cases`` below the folder that it runs in, and ``+cases=DIR`` names
+another folder, for a copy of the sources that is run from elsewhere. The vectors are regenerated with
+``python3 model/gen_cases.py``, and the model's own tests run with ``python3 -m unittest`` in ``model/``.
diff --git a/tb/pie_tb.sv b/tb/pie_tb.sv
index 6811cfe..c253de1 100644
--- a/tb/pie_tb.sv
+++ b/tb/pie_tb.sv
@@ -652,13 +652,32 @@ module pie_tb;
   logic [31:0] status_held;
   int          statuses_seen = 0;
 
+  // configurations seen in matched commit words
+  bit          seen_warm [16];
+  bit          seen_xh [16];
+  bit          seen_iterations [16];
+  int          commit_words_matched = 0;
+
+  function automatic string values_seen(input bit seen [16], input int count);
+    string text;
+    text = "";
+    for (int n = 0; n < count; n++) begin
+      if (seen[n]) begin
+        text = {text, $sformatf(" %0d", n)};
+      end
+    end
+    return text;
+  endfunction
+
   task automatic take_status(input logic [31:0] word);
     bit found;
     found = 1'b0;
     if ($isunknown(word)) begin
       fail("sts_data unknown while valid");
     end
-    if (word[27:12] != 0) begin
+    if (word[31:28] == STS_COMMIT && word[27:18] != 0) begin
+      fail($sformatf("commit status %h has nonzero bits 27:18", word));
+    end else if (word[31:28] != STS_COMMIT && word[27:12] != 0) begin
       fail($sformatf("status %h has nonzero bits 27:12", word));
     end
     if (word[31:28] == STS_COMMIT) begin
@@ -668,6 +687,10 @@ module pie_tb;
       if (commit_expect.size() > 0 && commit_expect[0].word == word) begin
         void'(commit_expect.pop_front());
         found = 1'b1;
+        seen_xh[word[17]] = 1'b1;
+        seen_warm[word[16]] = 1'b1;
+        seen_iterations[word[15:12]] = 1'b1;
+        commit_words_matched++;
       end
     end else begin
       while (parser_expect.size() > 0 && parser_expect[0].word != word && parser_expect[0].optional) begin
@@ -707,10 +730,16 @@ module pie_tb;
   // commits
   longint commit_cycles [$];
 
+  // the commit word carries the configuration that the tone's header was accepted with
+  function automatic logic [31:0] commit_word(input tone_entry_t entry);
+    return {STS_COMMIT, 10'h0, entry.store_xh, entry.warm_start, entry.iterations[3:0], entry.tone[11:0]};
+  endfunction
+
   task automatic take_commit(input int tone, input matrix_t stored, input matrix_t committed);
     tone_entry_t   entry;
     matrix_t       expected;
     status_entry_t status;
+    status.word = {STS_COMMIT, 16'h0, tone[11:0]};
     while (tone_q.size() > 0 && tone_q[0].tone != tone && tone_q[0].optional) begin
       void'(tone_q.pop_front());
     end
@@ -719,6 +748,7 @@ module pie_tb;
                      (tone_q.size() > 0) ? tone_q[0].tone : -1));
     end else begin
       entry = tone_q.pop_front();
+      status.word = commit_word(entry);
       expected = expected_result(entry, stored);
       if (committed != expected) begin
         for (int n = 0; n < entries; n++) begin
@@ -732,9 +762,13 @@ module pie_tb;
       end
     end
     if (test == "model") begin
-      if (case_commit_next >= int'(case_commits[0]) || int'(case_commits[case_commit_next]) != tone) begin
+      if (case_commit_next >= int'(case_commits[0]) || case_commits[case_commit_next][11:0] != tone[11:0]) begin
         fail($sformatf("commit of tone %0d differs from model case commit %0d", tone, case_commit_total));
       end else begin
+        if (case_commits[case_commit_next] != 128'(status.word)) begin
+          fail($sformatf("commit word %h of tone %0d differs from the Python model's %h", status.word, tone,
+                         case_commits[case_commit_next][31:0]));
+        end
         for (int b = 0; b < beats; b++) begin
           if (committed[128 * b +: 128] != case_commits[case_commit_next + 1 + b]) begin
             fail($sformatf("tone %0d beat %0d differs from the Python model", tone, b));
@@ -745,7 +779,6 @@ module pie_tb;
       case_commit_next += 1 + COEF_BEATS;
       case_commit_total++;
     end
-    status.word = {STS_COMMIT, 16'h0, tone[11:0]};
     // A commit taken in the first three core cycles of a fabric reset is in flight and its status may be lost
     // with the FIFO. A later one is posted after the reset.
     status.optional = !rst_n || (!fab_rst_n && fab_rst_n_before) || (fab_fall_edges <= 3);
@@ -847,12 +880,16 @@ module pie_tb;
   endtask
 
   task automatic run_model();
-    $readmemh("tests/cases/model_stream.hex", case_stream);
-    $readmemh("tests/cases/model_status.hex", case_status);
-    $readmemh("tests/cases/model_commits.hex", case_commits);
+    string cases;
+    // +cases names another folder, for a copy of the sources that is run from elsewhere
+    cases = "tests/cases";
+    void'($value$plusargs("cases=%s", cases));
+    $readmemh({cases, "/model_stream.hex"}, case_stream);
+    $readmemh({cases, "/model_status.hex"}, case_status);
+    $readmemh({cases, "/model_commits.hex"}, case_commits);
     if ($isunknown(case_stream[0]) || case_stream[0] == 0 || $isunknown(case_commits[0])
         || $isunknown(case_status[0])) begin
-      fail("model cases could not be read from tests/cases");
+      fail($sformatf("model cases could not be read from %s", cases));
       return;
     end
     for (int n = 1; n <= int'(case_stream[0]); n++) begin
@@ -1072,6 +1109,101 @@ module pie_tb;
     wait_idle();
   endtask
 
+  task automatic run_config_change();
+    // back to back between tones that compute, with a reject that leaves the one in force
+    send_config(2, 1'b0, 1'b0, 0, 63);
+    send_matrix(1, random_g(400));
+    send_config(15, 1'b1, 1'b1, 0, 63);
+    send_config(1, 1'b0, 1'b1, 0, 63);
+    send_matrix(2, random_g(400));
+    send_config(0, 1'b1, 1'b0, 0, 63);
+    send_matrix(3, random_g(400));
+    send_config(2, 1'b1, 1'b0, 0, 63);
+    send_config(15, 1'b0, 1'b0, 0, 63);
+    send_matrix(1, random_g(400));
+    send_config(1, 1'b1, 1'b1, 0, 63);
+    send_matrix(2, random_g(400));
+    send_config(2, 1'b1, 1'b0, 2, 3);
+    send_matrix(3, random_g(400));
+    send_matrix(2, random_g(400));
+    wait_idle();
+
+    // The first drain is held, so the next tone computes and the two after it load into the sets whose results
+    // wait. Each of them has its own configuration, which differs from its set's previous one in every field.
+    send_config(3, 1'b0, 1'b1, 0, 63);
+    send_matrix(10, random_g(400));
+    send_config(1, 1'b0, 1'b0, 0, 63);
+    send_matrix(11, random_g(400));
+    send_config(4, 1'b1, 1'b1, 0, 63);
+    send_config(2, 1'b1, 1'b0, 0, 63);
+    send_matrix(12, random_g(400));
+    send_config(0, 1'b0, 1'b1, 0, 63);
+    send_config(15, 1'b1, 1'b1, 0, 63);
+    send_matrix(13, random_g(400));
+    send_config(1, 1'b1, 1'b0, 0, 63);
+    send_matrix(10, random_g(400));
+    wait (store_write_open);
+    wr_stop = 1'b1;
+    wait_cycles(3000);
+    if (tone_q.size() < 4 || stream_q.size() == 0) begin
+      fail($sformatf("the held drain left %0d tones waiting and the stream running", tone_q.size()));
+    end
+    wr_stop = 1'b0;
+    wait_idle();
+
+    // the first commit request held, one index throughout, warm tones waiting for the results before them
+    send_config(2, 1'b0, 1'b0, 20, 20);
+    send_matrix(20, random_g(400));
+    send_config(1, 1'b0, 1'b1, 20, 20);
+    send_matrix(20, random_g(400));
+    send_config(2, 1'b1, 1'b0, 20, 20);
+    send_matrix(20, random_g(400));
+    send_config(1, 1'b1, 1'b1, 20, 20);
+    send_matrix(20, random_g(400));
+    wait (store_write_open);
+    req_stop = 1'b1;
+    wait (store_write_count == COEF_BEATS);
+    wait_cycles(3000);
+    req_stop = 1'b0;
+    wait_idle();
+
+    // The status FIFO is filled by configuration statuses, so the port waits to post each commit word while the
+    // other set's result, with another configuration, is computed.
+    sts_stop = 1'b1;
+    for (int n = 0; n < 5; n++) begin
+      send_config(n + 4, n[0], n[1], 0, 63);
+    end
+    send_config(1, 1'b0, 1'b1, 0, 63);
+    send_matrix(30, random_g(400));
+    send_config(2, 1'b1, 1'b0, 0, 63);
+    send_matrix(31, random_g(400));
+    send_config(15, 1'b0, 1'b0, 0, 63);
+    send_matrix(32, random_g(400));
+    wait_cycles(4000);
+    sts_stop = 1'b0;
+    wait_idle();
+
+    // one to three configurations before every tone, under random stalls
+    req_stall_percent = 20;
+    rd_stall_percent = 25;
+    wr_stall_percent = 30;
+    est_gap_percent = 20;
+    sts_stall_percent = 30;
+    for (int n = 0; n < 10; n++) begin
+      repeat ($urandom_range(1, 3)) begin
+        send_config($urandom_range(3), 1'($urandom_range(1)), 1'($urandom_range(1)), 0, 7);
+      end
+      send_matrix($urandom_range(7), random_g(400));
+    end
+    wait_idle();
+    stalls_off();
+    if (!(seen_warm[0] && seen_warm[1] && seen_xh[0] && seen_xh[1] && seen_iterations[1] && seen_iterations[2]
+          && seen_iterations[15])) begin
+      fail("the commit words did not cover both values of warm_start and store_xh and 1, 2 and 15 iterations");
+    end
+    $display("FIGURE config_commits %0d", commit_words_matched);
+  endtask
+
   task automatic run_framing();
     matrix_t g;
     g = random_g(400);
@@ -1510,10 +1642,13 @@ module pie_tb;
     case (test)
       "workload": run_workload();
       "model": run_model();
-      "warm": run_warm();
-      "xh": run_xh();
+      "warm": begin
+        run_warm();
+        run_xh();
+      end
       "stall": run_stall();
       "iterations": run_iterations();
+      "config_change": run_config_change();
       "framing": run_framing();
       "core_reset": run_core_reset();
       "fab_reset": run_fab_reset();
@@ -1523,6 +1658,8 @@ module pie_tb;
     endcase
     $display("%0d tones committed, %0d statuses, %0d store requests, %0d cycles", commit_cycles.size(),
              statuses_seen, store_requests, cycle);
+    $display("commit words: warm_start%s, store_xh%s, iterations%s", values_seen(seen_warm, 2),
+             values_seen(seen_xh, 2), values_seen(seen_iterations, 16));
     finish_run();
   end
 
diff --git a/tests/cases/model_commits.hex b/tests/cases/model_commits.hex
index 32978fe..b292da4 100644
--- a/tests/cases/model_commits.hex
+++ b/tests/cases/model_commits.hex
@@ -1,6 +1,6 @@
 // generated by python3 model/gen_cases.py, do not edit; word 0 is the count
-000000000000000000000000000001c7
-00000000000000000000000000000003
+0000000000000000000000000000028a
+00000000000000000000000010002003
 fe8bffdeff2c00900144ffb11fe00046
 007b010b0047ffb300e00095fe800037
 0087fe93ff77ffa90104001cfe7a015e
@@ -65,7 +65,7 @@ ff91fec3014afe70ffdbff4ffff10139
 fee4010e00cbff89fe98fe3cff23016d
 00b1ff1f005e0144fef70108ff7efff2
 1ffa00370034ff2f002fff93ff08ff20
-00000000000000000000000000000007
+00000000000000000000000010002007
 ff20ff9efeb5009cff27010d1ff4ffec
 00210044fee3ff01febbffb500d1ff22
 0107018efeea002efff8ff6afec8005f
@@ -130,7 +130,7 @@ fff40164200b00060125ff0900b3ffcd
 fed80096000000d00077009afe7a011b
 ff5300c3fe9201860037fe7d00a9015b
 1ff4fff4fff1fea401380112ff5afee9
-00000000000000000000000000000005
+00000000000000000000000010033005
 016c00bbffb7ff2cfebefe6a1ffb0016
 00ea007efea60015fe9b0149ffc0ff41
 00ca006dfffaffb900a9fee00054fe80
@@ -195,7 +195,7 @@ fe90006a00920012fee0ff9f00e000c2
 008700b800d1fed4ff2e012cfe85ff6b
 fea300eaffb3fe74ff6dff0dfe63ff70
 1fe20005ff4501a7fe85fee7009f007f
-00000000000000000000000000000006
+00000000000000000000000010033006
 feeeff7cff4d00abfe55ff4b1ffc0004
 009d008bff2afea0ff06fec70148fee4
 006d019affddffc2ff1fff4efebeff65
@@ -260,7 +260,7 @@ ff37ff320052fff3fed50129003c0113
 ffdcfff0fe76ff780107ffe5ff4efea6
 00fa0114fea4ffc9ff7afe78ffeafed7
 1ff1ffe8ff89ff0000d3000a0120fffc
-00000000000000000000000000000005
+00000000000000000000000010033005
 0077fed7fffd011fffe700901fb30000
 0027ff9b00f900c3fecfff970047ff51
 fedcfe9affebff51ffb8ff200164fefb
@@ -325,7 +325,7 @@ ff9d010afef30152ffa5011dff63007c
 0066ff5bfea6ff60000effad017fffe8
 0109fff1ff4900f70012fe5ffeb40041
 201b0035ff08000600bdfef30108ff21
-0000000000000000000000000000000c
+0000000000000000000000001002100c
 00000000000000007fff7fff7fff7fff
 00000000000000000000000000000000
 00000000000000000000000000000000
@@ -390,7 +390,7 @@ ff9d010afef30152ffa5011dff63007c
 00000000000000000000000000000000
 00000000000000000000000000000000
 20000000000000000000000000000000
-0000000000000000000000000000000c
+0000000000000000000000001003200c
 322c21707fff69cd7fff7fff7fff7fff
 e3abd50f484576792e07e20434297a79
 a258bd5e33bf02fb662fad8498af3efb
@@ -455,3 +455,198 @@ fe9302f9fc670526ba89114bba89114b
 00a3fee8fc5f03bd020301c2fbbb0150
 016cfd37ffb002230410052dfc05fb5b
 22f804130067fe4700e1fdec03b903c5
+0000000000000000000000001000100b
+016f001300f10150006dfe981ff70004
+fe8100bffebd00befec5fff800d6011a
+ff6afec9ff1affaa012d00c00132ffa9
+007bff0b0162005f009700bb009f008e
+00defe94fea1fea120440029005e0092
+ff3aff5d00ab005dffdaff65ff04ff07
+0031013effd7fef40028ff2bff42001c
+ffe700cc00980109015500a4ff0fffce
+0163ff231fe0ffd5001f0193fea4fed4
+00750070ffdc00e90146fe76ff7cfe45
+fea5feddfebaffc6ff03012300d4ff84
+ff7aff5000fcfef5ffc30096ff250121
+2001fffc004bff73016b014cfebf01a2
+fecbff480102ffbeff9800170084ffa1
+fef0001600f4013700b00073fe760034
+fe860008ff3aff5b004f00caffdefec3
+ff2efff00044fff1ff66fedb0032ffd3
+008c01810105ffedfec0007820350022
+00a3fe51ff8cff91ffb80056ff0e00aa
+ff1cfee900e6febfff19006300dbfe6a
+ff03ffa2fffffe6c0068012000ccff2e
+fe99feebfe6b0007200cffd7ff29ff6a
+0109ffe1008f0133ff7dffbf0197ff15
+002fffcd016f00fffff5ff59feb50161
+fff7ffd4ff51016d017300e2ffbe0096
+fea2017e1ff3000dff3cffd8019f0084
+0054fea4fee001480131ff20fed90023
+ffe10164ff14013400dcff10feb2fe88
+00d2fe8801000131008efe6601a3fead
+1fcc001dff20fef60024ff15ffc9fe7b
+007eff46ff5c00cdff57ffc800cf00b9
+00f6fedbff7dfe83fecffeee008a0199
+011b010b000dffee0154fe6a0000ff41
+006ffecefef2ff33ff1efef0012e007a
+fe8c005d008800bc010801551fd6fff5
+ff6aff4aff41fea4010f00ff0116008e
+ffcbfe8f0114002500c0001100e60044
+002afffeff560010fe970166ff51ff0c
+010101b5ff98008e2015ffd8ff39fef1
+00d6016fff55fff60027ff61fe690063
+007eff67feb8ff2aff61ffa700480165
+fe7300ce0121014cfeb4fee7fec601a5
+00ec0037201a0001ff6ffee7ff4f00e6
+ff360103006d0064ff9fffb2ffb80181
+fe9effb0ff46feba017efe84009b0076
+ffaa005bff68ff9eff020048ffcd00f1
+20140025013100a6ff6cffb7006b01c1
+015e0185ffd4ff07ffd3009efee10127
+fea7fea3005a0066ffd7fee1ffe5001e
+febb01890054ffbaffb80164ff160118
+002d0087ffcf005fff4a00cc014700a0
+ff5eff510120ff9500d2fecd1fd7ffff
+00980040fea8ff0c011bff92fec50010
+0054fe57ff1dff8aff210136fe510033
+015a01ddff73fea8ff9cfee001190115
+013f00fc014e01231fdf0020ff3900e4
+ff69013e00d8fe80014e00c5011d0067
+00890089ff50013c0126fe31ff8c000d
+00a3015b0185ff26007700c0ff3dfeb3
+00d400752028ffd5fe79006d00fe0048
+0087010cffe3fe98fff1ff27ff61006c
+ff20fed2008a00ef001afe75ff910052
+014800710000ff00fffe000900e4fff8
+1fe9fff7fff6ff6fff1bffb501630135
+0000000000000000000000001000100b
+0133feca00b400570151fe8d1fce002e
+ff4e007501360003ff23ffc2ff160172
+00f2ff3efe9d013afed6018c00650064
+fffcffc7fe69fe7400deff7affb60033
+00a8ffdb018500852008fffb006c0156
+0059ff93ffc900820090ffc0fff5ffe1
+00d0ff9800b6ff7ffefd00d20121fecd
+00dc00750082fee800e2001c00030130
+017f01a320170007feb90149ffff0165
+011400feffef018600c9ffa1012aff7a
+016e01a70129ffd800830073ff40fe95
+00b5ffd5ff09ff31013effbfff77ff7e
+1fd7ffdaff310176feb5fee2ffa4fe8c
+005e01b4ffd801600138002c0062fe8d
+fec700c0fff7fefcff2aff57fedc0102
+ff62ffc10049004f0133ff9aff5cfecc
+00ee014dfea500f200f1fee4ffc700ea
+00830061ffcfffea00b200401fd10021
+fea60167007d013bfeaf01200098febe
+ffbd00ff014effce0124fecd00a20163
+01140061004a003300ec008a00abff45
+00e501cc00a700c32029002ffe50000f
+ff3dff19fe93fea500db00ec00f6003d
+ffd0fee1012dff93fedc010200f80002
+008400f8ff05fe5201ab008f00dd014e
+00f500a4203afff8018cfee9fe510025
+0079ff4bfee7011c00940061ff170183
+feacffecfe93001c009dffdc00a5003d
+0183ff1eff64ff47ff500134fed4ff07
+1ffd000ffebbff6101560063ff0fffcf
+009f007bfedd00e800fe0062fe800028
+0015feda0048011700bd0073ffe1ff0c
+ff080110ffd700d800eeff5b0016ff88
+014c0198fed5ff7bff64ff63fe9a01b5
+fed5fee7ff9d018b00f0ff4c2037ffd8
+010a0035fe8fff22016f00a30165ff70
+ffba0009ff80ffc9fede00d90113ff38
+00d5010b004c00ac008cff04009a017d
+fe83fea8ffed00d71fda0043fedf0011
+feffff8c004400f1ff5e016bfe68fee1
+0142fe8b0112ffb00019013600c800ed
+00a4ff63ff0cffe3ffc000fb0102ffe2
+ffc5ffdc2006000500700047ff13ff50
+fec20121015f016bff32fe680152fe62
+0108feb9016bff40ffa30024fe760092
+ff16fe4bff99febbffa6fe550121ffd2
+2013004300cc014bfec6ff82feae0005
+fe9a00a5007c004a0009fe93ff010033
+012c0179ffab00940079feec016c00a9
+feddff7800b4ff0f009cffe8ff8dffbd
+fe2a00c5ff67005200f3fead015dffba
+ffd9ff280106ffb00163016d201c0016
+fecbff47000d00d40157ffccff4400e9
+004c00a200c900160024feb5ff0500cd
+fe7d00d00047005a0176ffc400710185
+ff9fffb30130ff0a201800690150018e
+ff2efe7d0011019cffdbfe8900eeff74
+fe74feabffc2feecff110097fe8a00c2
+ff2f00c9009f0127ffa9004cff0d0043
+005200fc1fe9000501530018006e00f3
+00bd0113ffca00c0feecffd400f40004
+ff4afeafff420017000bffc6ffa10118
+00a001660075008effe3fe6efef5fead
+1fc0ffeafea50199ff4c000dfe470050
+0000000000000000000000001001f00b
+fea9ff1dfff1016300b700fc1ffc0008
+feac0171002dff58fec00118fff0ff70
+ff76ff77ff6d007a00a3011e012cfeef
+009600b8004f007700eb01520154fe7f
+005fff480042003c201dffc8ff9900bf
+00b8ffdd00940164001800140086fec7
+003fffa7feffff3f017f0101ff790136
+fee3ff62ff20017cfebe00310014013c
+ffbcffc81ff700120093ff1a00cafeef
+ffc800effecdff02febbfff700800136
+fec90084fe4fff00fee7ff08ff4a0059
+00aafec400b7014d01b0006f00e6fead
+1ffb0017fff7ffee0013ffebff4eff69
+005cff70fefe0075017d010b017c0042
+003c00f40171fec80089012cfec90177
+008a0114ff18ff73ff3fff9d00feff7b
+ffe4fffdff39fed9ff77ff15fea5ff86
+ff9efe70009eff9d003effb320260019
+009fff6effbb00dbff8c00210164fff9
+00b4fefd0189ff67ff3affbcfeb7ff75
+011bff54017b001e00ad0139000e0043
+0041009d00ab015d200e0000ff3700d4
+ff0bffe0fe90fe8d003fff78013cffdf
+ff72014e0133ff9c008200b4ffe7fe64
+fffe00f1fffe002d0137ffcf00c6ff77
+0026010020070003ff8d011300300016
+00e6ff67008900c700b5fea8ffca012d
+ff83ff1c017600f5ff4f0132ff3c0089
+ffa5011500f100ec0135fffbffa2ff37
+2010001e0036ff12019b0024fe85ff99
+002500efff910041fee7fffa005300cb
+0002ff74ff4100b0019effddfff20165
+fed6feaf0083ff18febc0116feb3ff1a
+0172ff5200f1ffaeff2300300138ff25
+016600de00a100deff5500c12023fffb
+002aff1800bd002d008601530033ff9f
+fe94ffb0fe85fe9efed5fffe011f0142
+fe2fffa5feeb0143ff0f011f001500ac
+ff760104016efe9a202b00230048ff7d
+feeafe9d00e000cdffdeffe3ffb40162
+ff3fff2cffef0052ff2300ebfe6eff65
+00cdff56009000c6ff880137019cff92
+003d005f203fffe5010b007fffcf0039
+fef60141fff9fe60fe54ffc3ff790055
+003c01990051013a017b0122000c0144
+00ef0080012efedd0028feb5000dff37
+1fd60008ffce012b0167ff54005bfed6
+00920089feb0007dfeb1003dff050031
+fed20030ff8affd6feb4ff7d001aff1f
+fefa0169ff0300050080ff77feb2fed9
+01230008ff6500a1000b008b00320067
+0015003cff160144008901421fdbffeb
+feeffe64000bffe5ff5b0133ffd1ffa7
+fec3ffe2000dfede012fff37fea301a6
+0093fe6c00550156ff3a007c00280076
+ff67ffeeffb20150201bffeaff65feb2
+ffe1fefdffdbffc5fe9b0044ff4cffce
+ff1a010ffead001000c1ff31015c0147
+006a0174ffad004000d9fef4016bff17
+ff7b00942027ffc2fed6fefe00a8ff8a
+ff4f00f7ffc10063fefe0032ff93ff46
+014000110152ff98fef4ff85001b000f
+0025013dfefdff14006801340112ff9c
+2020ffc5fec201720159007cffda00cf
diff --git a/tests/cases/model_status.hex b/tests/cases/model_status.hex
index 715de20..e85807d 100644
--- a/tests/cases/model_status.hex
+++ b/tests/cases/model_status.hex
@@ -1,5 +1,5 @@
 // generated by python3 model/gen_cases.py, do not edit; word 0 is the count
-00000009
+0000000d
 30000003
 70000000
 40000000
@@ -8,4 +8,8 @@
 20000009
 70000000
 70000000
+70000000
+70000000
+60000000
+70000000
 60000000
diff --git a/tests/cases/model_stream.hex b/tests/cases/model_stream.hex
index 73a53ae..067b042 100644
--- a/tests/cases/model_stream.hex
+++ b/tests/cases/model_stream.hex
@@ -1,5 +1,5 @@
 // generated by python3 model/gen_cases.py, do not edit; word 0 is the count
-00000000000005a7
+0000000000000771
 ffffffffffffffff
 ffffffffffffffff
 ffffffffffffffff
@@ -1437,6 +1437,464 @@ ffffffffffffffff
 ffffffffffffffff
 ffffffffffffffff
 a5c3020000000000
+00000fff0000001f
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+a5c3020000000000
+00000014000a0001
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+a5c301000000000b
+ff95017320000000
+feb2000bfef6feab
+0133000aff38fed6
+017aff3b0152ff49
+fecfff6dfebe0039
+009a016c00ed0008
+ff85ff5fff8dff56
+ff8c00dffeb4ff8c
+20000000ff92ffa2
+feef018101530142
+001500bc00de011c
+00c50098ff4fff88
+000300cd00a1fff6
+ffc5fef6005d0116
+feacff6b00e1002a
+0015ff96ff41ff1e
+fff4fe9c01620116
+feda011820000000
+fed6016400b40173
+ff9cff5e0024ff15
+012afeebff1a004b
+011501310173001f
+005effa400fefea5
+005e009dfec900f0
+fe85fef00112fe77
+20000000ff93006e
+0055ffdbff4a0048
+014900b9ff25004e
+ff61ff76014cffca
+010dfffafefffeaf
+ffb9ff4cffd400f0
+0140002400ab00ee
+008d011c0007002e
+00b30020ff9b004d
+0147ff8a20000000
+ffa2feeaff26fffb
+004cffbd00f3ff59
+ff6801870054005d
+00e5ff8cff2a017f
+010b011bff08011f
+ff97feadff1a00ed
+011a007900150143
+2000000000ba0097
+016d00d90159003e
+00ab004ffe7900c2
+feb8005bffb2fec5
+001700ec0178feca
+ffd30032fe78ff04
+fe7bff15003aff8f
+fffd006b009cfe91
+01160087fe7eff67
+0177fe7620000000
+fed200c00109ffd5
+ffe10172012efe77
+ff3100dc010a0164
+0046fead0104feef
+ff780143fe730140
+ff600173fee9fed5
+ffdf00f10044017b
+2000000000e70121
+0094003fff50ff64
+ff57006a0092ff2d
+015f013bff6dfe84
+ff1200df00b30146
+fe9d0175ffd0009f
+ff05fea9ffed000d
+00720108fe8aff61
+ff87013a013f00e9
+fee7fe9a20000000
+0165ffb7ff52ff30
+fefbff0dfeffff52
+0064008400f2014a
+ff43ffd5ff0dffda
+00790152ff03ffcf
+0183fe8d00a100c1
+ffdbffcd0095fff0
+2000000000cb0153
+fef2fe710050ff51
+fff100a90156ff98
+ff2dfebe0098001a
+01050071ffacfed3
+ff5c00bb01160101
+0154010b012ffeb6
+0151ff34fef2febb
+00a4012a0066ff2b
+ff27ffc920000000
+00800059005afe88
+00eeff1aff86ffb6
+feb50147ff77ff98
+0176006500990133
+00e8ff5cfff7ff2c
+006cff7900bf0070
+00950033ff73fe76
+20000000fec2ff28
+003eff72011fff21
+fec3fe78004c010d
+0056011b0046000e
+01840172ff74ffb8
+0060fe7d0102ff04
+0148fe79ffa20027
+00b7ff25fec7ff71
+ffedff9a000aff81
+ff5d012c20000000
+00cf00ccff070084
+ff20007f014d0007
+ff27ffbc018800b7
+00f6feb0018fffda
+ffe0015e00e7004a
+0058012bfeccff11
+fe95fe7000d50186
+2000000000ecff3f
+fee3ff32fe82fed8
+feb4ff51fedaff95
+00acfe79ff210163
+feb00182003effff
+ff2eff7c00bdff01
+ff84ff5800cd0120
+ff61feaafe7000e2
+017eff88ff1dfff7
+ff03ff9920000000
+003d00e20077ff86
+ff3cfecffff30169
+ffa50175004efffb
+00ac0132ff8cff22
+fff40034ff04fff5
+fea9ff73000b0137
+00f8006efedbfed7
+20000000fffe0059
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+a5c3020000000000
+0000000f00000030
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+a5c301000000000b
+fe86017320000000
+fe990166ff79ff83
+00f2001800dafe8b
+00a9ffc9fecd0012
+0108fe78ffc2ffb3
+ff3f00b6015afea7
+ff44005a0061ffeb
+000a002001510170
+20000000ff70fed5
+ff56003ffe96ff90
+ff7d0044fff20032
+ffac006e0012ffab
+0110ff28fecc013d
+ff300093ff570087
+ff2bffc9000dfeac
+ff45ff87ff7900fb
+0130fec2ffd2fe80
+feccfe7c20000000
+ff760075fefc0094
+fefdff10fff1fe90
+ff68ff5c006d014c
+fe84fe9bfec50027
+fec3002c008b0033
+ff1dfffa011700e9
+013a010c0056013d
+2000000000e4fe7b
+fed30007ff900148
+ff93fe7a003cfe7e
+00fd00eb011dfee8
+0122ff7cffe500db
+fea7007600f1014e
+00a90041ffd9ff74
+ff2600c10042ff1b
+fefbfee30164ff41
+ff4dfff920000000
+ff8eff8b00270007
+0175fec9ff9c0126
+0119fe9bff61feaa
+ff040138ffd6fe72
+005cfed0fea2002d
+feedff63ff800083
+fed5ffa2ffb4ffbc
+200000000185ffe0
+fee4fe76ff44ff45
+ff20ff29fee1ffd7
+00c800bd014b0154
+013dff5bfef3ffe6
+0071010afeb1005f
+fe8fff95ff27feaf
+ffb6fee70100018f
+fe7c00f90183ffb8
+ff0cff7920000000
+ff77ffa10108fe9a
+ffa8006000bffe9e
+ff5b006dff73ffcc
+0138ffd30183ffbc
+0068fed6012000b8
+fe9e00b5009c00f5
+feabff7b00fd001d
+20000000016900a7
+feeaff780176fffa
+ff58ff810132feef
+ff20ff9affe9010d
+ffbf00feffe8ff32
+fee500aaffea0063
+00edff190031ff04
+008700b3017dfe7c
+fe92fe8601140060
+ff3c00a320000000
+00fe011c005afe71
+feabffa8fea7009e
+ff09ff99015500f3
+0133ff40fecd00a2
+005cffc000550009
+ff65013eff4cfe74
+ff2bff2fffbcff4a
+200000000115fff0
+017e0137ffd3ff38
+00a6fea4018e013e
+00e0006fffb0ff29
+ffcafeaeff4aff2f
+ff060179fedb0093
+0037fefcfeefffeb
+ff6b008c01040025
+ff41ffaa0111009c
+0041007720000000
+010b017afe79017f
+012efef1febffe70
+0059ffe00164ff98
+ff080136fe8b00ef
+003e018bff120014
+014301890089015e
+012f006b017a0002
+20000000ff66fe9e
+0015011c010bffcd
+0136ff8cff9fffb0
+ffcb00e1fec0ff15
+fecffe850028ffba
+ff5ffff30053008d
+013300beff620126
+ff200153fe970078
+018aff13009dffbf
+fee3fec120000000
+003200c7fef70034
+feb6006000d1ff17
+010f00ec0002ff2c
+0001015300caff50
+ffc7ff5bff59ffd7
+febd0049ffb5fe7a
+0163ff15ff72ffa6
+20000000fecdfe7a
+006b004bfef000e1
+001b015eff0200bf
+0093017e0009fe79
+00d0ff4f0178ff6a
+01860130006f0117
+007bffc00144ffd1
+00bdff2aff65fee2
+fe97ffc8ff96ff20
+ffa0feff20000000
+01260034fecdffd9
+ff5cfedf002dff35
+ffd4003700c2fef4
+00e1012b00d7000c
+fff8016d0101014f
+ff45fe7cff86ff7b
+00b9ffec0173ff87
+200000000154fe90
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+a5c3020000000000
+0000000b000b001f
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+a5c301000000000b
+fefcff0920000000
+013e00c2ffdffe8b
+011ffeccffd90072
+0139fe8effc300ac
+ff5ffee9fede011d
+00a0004b00c6ff71
+ff2ffeeefe9e018e
+ff6cfef7ff92ffc3
+200000000092ff75
+ffc600c0ffbfffae
+ffe7ffe7ff5a012d
+fefcfff8ff4ffe85
+fe8cfee4007dfee7
+ffa30070010900b6
+0122ffe0ffddfef8
+013d006100ccfea8
+ff4f00daff2b00ec
+0033003d20000000
+018e0016ff42fecb
+0026ff15014600d9
+012600f400d2ffb7
+014bff620170011e
+fe96ff7aff490131
+ff700149ff47fee5
+ffd40009008a00a5
+20000000001b0012
+fe95fed5fe70ffb6
+ffb400990107ffca
+ff87fee4015efe99
+ffa1ff0bfe85011c
+009c0066fedc007d
+ff89ff0700ce0089
+007700e40136007d
+004e001600f10108
+ffaa003020000000
+00bb017bff670067
+0083ffc2feb9ffe1
+ff8900ae0050ff5b
+00bb00160142008c
+ff3900fefec20095
+ff56fee30001ffae
+fec70094fe81ffd6
+2000000000d9ff3a
+ffb4ff8eff32fecc
+ffa90077fe9e0052
+0114003601760143
+ff8eff6f003a0177
+00b5fe93feb50097
+feb60029ff5b0076
+0030ff0000030001
+006cff27ffe8ffea
+ffdfff0d20000000
+ff73013b0021fec0
+ff1000cbff5fff3a
+0082feba00f1ff94
+005200ddfe9aff0f
+fee20013007400bb
+0073fecdff41ff31
+fe7bffdc01630086
+20000000ffe600ce
+01140007ff98ff38
+ffb1fefd0049ffbb
+fe780030001dfe8c
+ffdc009e00aeff5b
+0124fed1010d00cf
+013c0178ff7f00ee
+0106ffb1feb200d2
+fe9a00a7ff04002c
+009fff2c20000000
+fed6ff29ff43ff6d
+ff7ffe75ff890052
+ffdf009dff3bffd1
+00f30035feb3fee1
+014e001f015e015c
+00e6ff0d0011ff28
+018200190116feb5
+20000000ffdd0077
+00b1fefcfe7d018c
+ffe1ffed006ffe7a
+00fa018eff29ff09
+00e0fef1018e00bc
+00c10107ffffff91
+007ffe9ffe73005a
+ff2a00adff47ff6a
+fedbff5c002bffc8
+ffcdffa320000000
+017200390049ffc0
+0123fe7d000b0185
+fea9fed2001dfeb3
+ffd2fe74ff80febe
+ffa1017e000500db
+ff23ff75fef7012e
+fe7800ceff870126
+20000000004bfe8c
+0177ffd500f8003a
+ff41ff4b0159ff5e
+013d0088000f00fb
+013fffbd00830038
+ff74008a01110127
+0106fe990125ffd6
+fff7ff60ffcfff63
+fea5fffb008eff8c
+ff9bfec720000000
+fff9ffc100ccfe9e
+00c6feaf00410047
+0170018800360013
+feb100a6014bfe88
+01830027fff00131
+00c4ff5fffe5ff85
+ff4d017affa3feab
+20000000007c0124
+00af0014007cfeb2
+014effd700a50025
+ffe7010ffffa0010
+ff4d00c8fed3feab
+00edfef4016b0023
+ff240112feb800dc
+ff97fea60041ff97
+013700f6ff320042
+00a1ff7f20000000
+011bffbd006f00bc
+0081ff1b0043ff7a
+01330098ffa0fff0
+fea6ffc2fec4000c
+ff75fecffeea0074
+ffdffeb8012a012c
+fee2ff87fffaff49
+200000000122fe9a
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+ffffffffffffffff
+a5c3020000000000
 0004000f00000002
 ffffffffffffffff
 ffffffffffffffff
diff --git a/tests/run_bench.sh b/tests/run_bench.sh
index 1b3624c..6e422f1 100755
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -23,9 +23,9 @@ runs=(
   "+test=workload"
   "+test=model"
   "+test=warm"
-  "+test=xh"
   "+test=stall +seed=1"
   "+test=iterations"
+  "+test=config_change"
   "+test=framing"
   "+test=core_reset"
   "+test=fab_reset"
diff --git a/tests/unit/core/pie_core_tb.sv b/tests/unit/core/pie_core_tb.sv
index c96d26b..1a8de83 100644
--- a/tests/unit/core/pie_core_tb.sv
+++ b/tests/unit/core/pie_core_tb.sv
@@ -218,6 +218,12 @@ module pie_core_tb;
   tone_t expected [$];
   int checked = 0;
 
+  // Commit words in commit order. A reset may lose any word until shortly after its release, and those queued
+  // by then, the first commit_words_lossy.
+  logic [31:0] commit_words [$];
+  int commit_words_lossy = 0;
+  bit reset_window = 0;
+
   task automatic check_commit(input int tone);
     tone_t entry;
     matrix_t x0;
@@ -235,6 +241,7 @@ module pie_core_tb;
       $error("commit of tone %0d, expected tone %0d", tone, entry.tone);
       errors++;
     end
+    commit_words.push_back({STS_COMMIT, 10'h0, entry.xh, entry.warm, 4'(entry.iterations), 12'(tone)});
     if (entry.warm) begin
       store_matrix(entry.tone, s);
       if (entry.xh) begin
@@ -361,6 +368,21 @@ module pie_core_tb;
     if (store_enabled && sts_valid && sts_ready) begin
       if (sts_data[31:28] == STS_COMMIT) begin
         commit_statuses++;
+        while ((commit_words_lossy > 0 || reset_window) && commit_words.size() != 0
+               && commit_words[0] != sts_data) begin
+          void'(commit_words.pop_front());
+          commit_words_lossy -= (commit_words_lossy > 0) ? 1 : 0;
+        end
+        if (commit_words.size() == 0 || commit_words[0] != sts_data) begin
+          $error("commit status %h, expected %h", sts_data, (commit_words.size() != 0) ? commit_words[0] : 32'h0);
+          errors++;
+        end else begin
+          void'(commit_words.pop_front());
+          commit_words_lossy -= (commit_words_lossy > 0) ? 1 : 0;
+        end
+      end else if (sts_data[27:12] != 0) begin
+        $error("status %h with nonzero bits 27:12", sts_data);
+        errors++;
       end
     end
   end
@@ -623,6 +645,7 @@ module pie_core_tb;
         @(posedge clk);
       end
       @(posedge fab_clk);
+      reset_window = 1;
       fab_rst_n = 1'b0;
       est_queue.delete();
       repeat (20) @(posedge fab_clk);
@@ -633,6 +656,8 @@ module pie_core_tb;
       resets_seen = 1;
       config_iterations = 0;
       repeat (20) @(posedge fab_clk);
+      commit_words_lossy = commit_words.size();
+      reset_window = 0;
       send_matrix(75, 600);
       send_config(1, 1, 0, 0, 4095);
       send_matrix(71, 600);
@@ -651,6 +676,7 @@ module pie_core_tb;
       while (!(commit_cycles.size() == first + 1 && coef_wr_valid && coef_wr_ready && store_write_beats == 30)) begin
         @(posedge clk);
       end
+      reset_window = 1;
       rst_n = 1'b0;
       est_queue.delete();
       repeat (40) @(posedge clk);
@@ -660,6 +686,8 @@ module pie_core_tb;
       resets_seen = 1;
       config_iterations = 0;
       repeat (20) @(posedge clk);
+      commit_words_lossy = commit_words.size();
+      reset_window = 0;
       send_config(2, 1, 1, 0, 4095);
       for (int tone = 80; tone < 84; tone++) begin
         send_matrix(tone, 600);
@@ -705,6 +733,10 @@ module pie_core_tb;
       $error("%0d commit statuses for %0d commits", commit_statuses, commit_cycles.size());
       errors++;
     end
+    if (commit_words.size() > commit_words_lossy) begin
+      $error("%0d commit statuses missing", commit_words.size() - commit_words_lossy);
+      errors++;
+    end
     $display("%0d matrices checked, %0d errors", checked, errors);
     if (errors == 0) begin
       $display("1 passed, 0 failed");
diff --git a/tests/unit/stream/pie_coef_port_tb.sv b/tests/unit/stream/pie_coef_port_tb.sv
index e3fef01..c51fdcf 100644
--- a/tests/unit/stream/pie_coef_port_tb.sv
+++ b/tests/unit/stream/pie_coef_port_tb.sv
@@ -11,6 +11,7 @@ module pie_coef_port_tb;
   always #0.444445 clk = ~clk;
 
   logic                   rst_n = 1'b0;
+  logic                   scan_en = 1'b0;
   logic                   coef_req_valid;
   logic                   coef_req_ready = 1'b0;
   logic [1:0]             coef_req_op;
@@ -26,6 +27,8 @@ module pie_coef_port_tb;
   logic                   cmd_write = 1'b0;
   logic [TONE_W-1:0]      cmd_tone = '0;
   logic                   cmd_xh = 1'b0;
+  logic [ITERATION_W-1:0] cmd_iterations = '0;
+  logic                   cmd_warm = 1'b0;
   logic                   rd_word_valid;
   logic [6:0]             rd_word_index;
   logic [WORD_W-1:0]      rd_word_data;
@@ -41,6 +44,7 @@ module pie_coef_port_tb;
   pie_coef_port dut (
     .clk(clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
     .coef_req_valid(coef_req_valid),
     .coef_req_ready(coef_req_ready),
     .coef_req_op(coef_req_op),
@@ -56,6 +60,8 @@ module pie_coef_port_tb;
     .cmd_write(cmd_write),
     .cmd_tone(cmd_tone),
     .cmd_xh(cmd_xh),
+    .cmd_iterations(cmd_iterations),
+    .cmd_warm(cmd_warm),
     .rd_word_valid(rd_word_valid),
     .rd_word_index(rd_word_index),
     .rd_word_data(rd_word_data),
@@ -302,6 +308,9 @@ module pie_coef_port_tb;
   int  drain_dones = 0;
   int  posts = 0;
   int  active_tone = 0;
+  bit  active_xh = 1'b0;
+  bit  active_warm = 1'b0;
+  int  active_iterations = 0;
   logic [STATUS_W-1:0] expected_post;
 
   always @(posedge clk) begin
@@ -332,7 +341,7 @@ module pie_coef_port_tb;
       drain_dones++;
     end
     if (post_valid && post_ready) begin
-      expected_post = {STS_COMMIT, 16'h0, 12'(active_tone)};
+      expected_post = {STS_COMMIT, 10'h0, active_xh, active_warm, 4'(active_iterations), 12'(active_tone)};
       if (post_data !== expected_post || drain_dones != posts + 1) begin
         fail($sformatf("post %h, expected %h after drain_done", post_data, expected_post));
       end
@@ -349,6 +358,9 @@ module pie_coef_port_tb;
     int dones;
     cycles = 0;
     active_tone = tone;
+    active_xh = xh;
+    active_warm = 1'($urandom_range(1));
+    active_iterations = $urandom_range(1, 15);
     words_seen = 0;
     if (write) begin
       fill_bank();
@@ -362,12 +374,19 @@ module pie_coef_port_tb;
     cmd_write = write;
     cmd_tone = 12'(tone);
     cmd_xh = xh;
+    cmd_iterations = 4'(active_iterations);
+    cmd_warm = active_warm;
     @(posedge clk);
     while (!cmd_ready) begin
       @(posedge clk);
     end
+    // the command is taken at acceptance, so its fields may change during the transfer
     @(negedge clk);
     cmd_valid = 1'b0;
+    cmd_tone = 12'($urandom);
+    cmd_xh = 1'($urandom);
+    cmd_iterations = 4'($urandom);
+    cmd_warm = 1'($urandom);
     while ((write ? posts : read_dones) == dones && cycles < 20000) begin
       @(posedge clk);
       cycles++;
diff --git a/tests/unit/stream/run.sh b/tests/unit/stream/run.sh
index 95fd816..8c43ed8 100755
--- a/tests/unit/stream/run.sh
+++ b/tests/unit/stream/run.sh
@@ -17,9 +17,10 @@ benches=${*:-fifo packet coef}
 status=0
 mkdir -p "$build"
 
-# lint, every module at its own top
+# lint, every module at its own top, with the bench's model of the clock gate cell
 sources="$root/rtl/pie_pkg.sv $root/rtl/pie_sync.sv $root/rtl/pie_reset_sync.sv $root/rtl/pie_async_fifo.sv
-         $root/rtl/pie_packet.sv $root/rtl/pie_coef_port.sv"
+         $root/rtl/pie_packet.sv $root/rtl/pie_clock_gate.sv $root/rtl/pie_coef_port.sv
+         $root/tb/ICGx1_ASAP7_75t_R.sv"
 for module in pie_sync pie_reset_sync pie_async_fifo pie_packet pie_coef_port; do
   if verilator --lint-only -Wall "$root/tests/unit/stream/lint.vlt" $sources --top-module "$module" \
     > "$build/lint_$module.log" 2>&1; then
@@ -44,7 +45,8 @@ for bench in $benches; do
       ;;
     coef)
       top=pie_coef_port_tb
-      files="rtl/pie_pkg.sv rtl/pie_coef_port.sv tests/unit/stream/pie_coef_port_tb.sv"
+      files="rtl/pie_pkg.sv rtl/pie_clock_gate.sv rtl/pie_coef_port.sv tb/ICGx1_ASAP7_75t_R.sv
+             tests/unit/stream/pie_coef_port_tb.sv"
       ;;
     *)
       echo "FAIL: no testbench called $bench"
