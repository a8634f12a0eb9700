// Core integration testbench: packet driver, coefficient store model and a bit-exact model of the iterations
`timescale 1ps / 1ps

module pie_core_tb;
  import pie_pkg::*;

  typedef logic [31:0] matrix_t [16][16];

  // clocks and resets
  logic clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end

  always begin
    #1000 fab_clk = 1'b1;
    #1000 fab_clk = 1'b0;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // design
  logic         est_valid;
  logic         est_ready;
  logic [63:0]  est_data;
  logic         sts_valid;
  logic         sts_ready;
  logic [31:0]  sts_data;
  logic         coef_req_valid;
  logic         coef_req_ready;
  logic [1:0]   coef_req_op;
  logic [11:0]  coef_req_tone;
  logic         coef_rd_valid;
  logic         coef_rd_ready;
  logic [127:0] coef_rd_data;
  logic         coef_wr_valid;
  logic         coef_wr_ready;
  logic [127:0] coef_wr_data;
  logic         scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  pie_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .sts_data(sts_data),
    .coef_req_valid(coef_req_valid),
    .coef_req_ready(coef_req_ready),
    .coef_req_op(coef_req_op),
    .coef_req_tone(coef_req_tone),
    .coef_rd_valid(coef_rd_valid),
    .coef_rd_ready(coef_rd_ready),
    .coef_rd_data(coef_rd_data),
    .coef_wr_valid(coef_wr_valid),
    .coef_wr_ready(coef_wr_ready),
    .coef_wr_data(coef_wr_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;

  // tone time at two iterations with neither stream stalled: 1,200 cycles at P = 2, and at P = 1 the 2,048
  // cycles of products plus the same fill
  localparam int TONE_LIMIT = (P == 2) ? 1200 : 2048 + (1200 - 1024);
  int tone_limit = TONE_LIMIT;

  // arithmetic model
  function automatic logic [15:0] saturate(longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [15:0] round_part(longint sum);
    longint biased;
    biased = sum + 4096 - ((sum < 0) ? 1 : 0);
    return saturate(biased >>> 13);
  endfunction

  function automatic logic [31:0] conjugate(logic [31:0] entry);
    return {entry[31:16], saturate(-longint'($signed(entry[15:0])))};
  endfunction

  function automatic void multiply(input matrix_t a, input matrix_t b, output matrix_t c);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        longint sum_real = 0;
        longint sum_imag = 0;
        for (int k = 0; k < 16; k++) begin
          longint ar = $signed(a[i][k][31:16]);
          longint ai = $signed(a[i][k][15:0]);
          longint br = $signed(b[k][j][31:16]);
          longint bi = $signed(b[k][j][15:0]);
          sum_real += ar * br - ai * bi;
          sum_imag += ar * bi + ai * br;
        end
        c[i][j] = {round_part(sum_real), round_part(sum_imag)};
      end
    end
  endfunction

  function automatic void two_minus(input matrix_t m, output matrix_t t);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        longint re = $signed(m[i][j][31:16]);
        longint im = $signed(m[i][j][15:0]);
        t[i][j] = {saturate(((i == j) ? 16384 : 0) - re), saturate(-im)};
      end
    end
  endfunction

  function automatic void conjugate_transpose(input matrix_t m, output matrix_t t);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        t[i][j] = conjugate(m[j][i]);
      end
    end
  endfunction

  function automatic void newton_schulz(input matrix_t g, input matrix_t x0, input int iterations,
                                        output matrix_t x);
    matrix_t gx;
    matrix_t t;
    matrix_t next;
    x = x0;
    for (int n = 0; n < iterations; n++) begin
      multiply(g, x, gx);
      two_minus(gx, t);
      multiply(x, t, next);
      x = next;
    end
  endfunction

  // matrices
  int unsigned seed = 32'h1234_5678;

  function automatic int unsigned next_random();
    seed = seed * 1103515245 + 12345;
    return seed;
  endfunction

  // G with a unit diagonal, off-diagonal entries up to spread (full range when spread is 0)
  function automatic void make_g(input int spread, output matrix_t g);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (i == j) begin
          g[i][j] = {16'h2000, 16'h0000};
        end else if (spread == 0) begin
          g[i][j] = next_random();
        end else begin
          int re = int'(next_random() % (2 * spread + 1)) - spread;
          int im = int'(next_random() % (2 * spread + 1)) - spread;
          g[i][j] = {16'(re), 16'(im)};
        end
      end
    end
  endfunction

  // store contents of a tone never written since the start
  function automatic void initial_store(input int tone, output matrix_t s);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        int re = ((i * 7 + j * 3 + tone) % 31) - 15;
        int im = ((i * 5 + j * 11 + tone) % 29) - 14;
        s[i][j] = {16'(re + ((i == j) ? 8192 : 0)), 16'(im)};
      end
    end
  endfunction

  // coefficient store model
  matrix_t store [int];
  longint commit_cycles [$];
  int commit_tones [$];
  bit store_enabled = 1'b0;
  int store_open_tone = -1;
  int store_write_beats = 0;
  logic [127:0] store_write_buffer [64];
  logic [127:0] store_read_queue [$];
  int req_ready_percent = 100;
  int rd_valid_percent = 100;
  int wr_ready_percent = 100;
  int sts_ready_percent = 100;

  function automatic void store_matrix(input int tone, output matrix_t m);
    if (store.exists(tone)) begin
      m = store[tone];
    end else begin
      initial_store(tone, m);
    end
  endfunction

  // expected tones in stream order
  typedef struct {
    int tone;
    int iterations;
    bit warm;
    bit xh;
    matrix_t g;
  } tone_t;

  tone_t expected [$];
  int checked = 0;

  // Commit words in commit order. A reset may lose any word until shortly after its release, and those queued
  // by then, the first commit_words_lossy.
  logic [31:0] commit_words [$];
  int commit_words_lossy = 0;
  bit reset_window = 0;

  task automatic check_commit(input int tone);
    tone_t entry;
    matrix_t x0;
    matrix_t s;
    matrix_t x;
    matrix_t stored;
    int mismatches = 0;
    if (expected.size() == 0) begin
      $error("commit of tone %0d with no tone expected", tone);
      errors++;
      return;
    end
    entry = expected.pop_front();
    if (entry.tone != tone) begin
      $error("commit of tone %0d, expected tone %0d", tone, entry.tone);
      errors++;
    end
    commit_words.push_back({STS_COMMIT, 10'h0, entry.xh, entry.warm, 4'(entry.iterations), 12'(tone)});
    if (entry.warm) begin
      store_matrix(entry.tone, s);
      if (entry.xh) begin
        conjugate_transpose(s, x0);
      end else begin
        x0 = s;
      end
    end else begin
      two_minus(entry.g, x0);
    end
    newton_schulz(entry.g, x0, entry.iterations, x);
    if (entry.xh) begin
      conjugate_transpose(x, stored);
    end else begin
      stored = x;
    end
    for (int beat = 0; beat < 64; beat++) begin
      for (int e = 0; e < 4; e++) begin
        logic [31:0] got = store_write_buffer[beat][32 * e +: 32];
        logic [31:0] want = stored[beat / 4][4 * (beat % 4) + e];
        if (got !== want) begin
          if (mismatches < 4) begin
            $error("tone %0d entry [%0d][%0d]: got %h, expected %h", tone, beat / 4, 4 * (beat % 4) + e, got, want);
          end
          mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      errors++;
    end
    checked++;
  endtask

  initial begin
    coef_rd_valid = 1'b0;
    coef_rd_data = '0;
  end

  always @(posedge clk) begin
    coef_req_ready <= ($urandom_range(99) < req_ready_percent);
    coef_wr_ready <= ($urandom_range(99) < wr_ready_percent);
  end

  // read beats leave from registers, after this edge's transfer
  always @(posedge clk) begin
    automatic bit gap = ($urandom_range(99) >= rd_valid_percent);
    if (coef_rd_valid && coef_rd_ready) begin
      void'(store_read_queue.pop_front());
    end
    if (store_enabled && coef_req_valid && coef_req_ready) begin
      case (coef_req_op)
        COEF_READ: begin
          matrix_t m;
          if (store_read_queue.size() != 0 || store_open_tone >= 0) begin
            $error("read request while a transfer is open");
            errors++;
          end
          store_matrix(int'(coef_req_tone), m);
          for (int beat = 0; beat < 64; beat++) begin
            logic [127:0] data;
            for (int e = 0; e < 4; e++) begin
              data[32 * e +: 32] = m[beat / 4][4 * (beat % 4) + e];
            end
            store_read_queue.push_back(data);
          end
        end
        COEF_WRITE: begin
          if (store_read_queue.size() != 0 || store_open_tone >= 0) begin
            $error("write request while a transfer is open");
            errors++;
          end
          store_open_tone = int'(coef_req_tone);
          store_write_beats = 0;
        end
        COEF_COMMIT: begin
          if (store_open_tone != int'(coef_req_tone) || store_write_beats != 64) begin
            $error("commit of tone %0d rejected: open tone %0d, %0d beats", coef_req_tone, store_open_tone,
                   store_write_beats);
            errors++;
          end else begin
            matrix_t m;
            check_commit(store_open_tone);
            for (int beat = 0; beat < 64; beat++) begin
              for (int e = 0; e < 4; e++) begin
                m[beat / 4][4 * (beat % 4) + e] = store_write_buffer[beat][32 * e +: 32];
              end
            end
            store[store_open_tone] = m;
            commit_cycles.push_back(cycle);
            commit_tones.push_back(store_open_tone);
          end
          store_open_tone = -1;
        end
        COEF_ABORT: begin
          store_open_tone = -1;
          store_read_queue.delete();
        end
        default: ;
      endcase
    end
    if (store_enabled && coef_wr_valid && coef_wr_ready) begin
      if (store_open_tone < 0 || store_write_beats >= 64) begin
        $error("write beat outside a write");
        errors++;
      end else begin
        store_write_buffer[store_write_beats] = coef_wr_data;
        store_write_beats++;
      end
    end
    if (coef_rd_valid && !coef_rd_ready && store_read_queue.size() != 0) begin
      coef_rd_valid <= 1'b1;
    end else begin
      coef_rd_valid <= (store_read_queue.size() != 0) && !gap;
      coef_rd_data <= (store_read_queue.size() != 0) ? store_read_queue[0] : '0;
    end
  end

  // status stream
  int commit_statuses = 0;

  always @(posedge fab_clk) begin
    sts_ready <= ($urandom_range(99) < sts_ready_percent);
    if (store_enabled && sts_valid && sts_ready) begin
      if (sts_data[31:28] == STS_COMMIT) begin
        commit_statuses++;
        while ((commit_words_lossy > 0 || reset_window) && commit_words.size() != 0
               && commit_words[0] != sts_data) begin
          void'(commit_words.pop_front());
          commit_words_lossy -= (commit_words_lossy > 0) ? 1 : 0;
        end
        if (commit_words.size() == 0 || commit_words[0] != sts_data) begin
          $error("commit status %h, expected %h", sts_data, (commit_words.size() != 0) ? commit_words[0] : 32'h0);
          errors++;
        end else begin
          void'(commit_words.pop_front());
          commit_words_lossy -= (commit_words_lossy > 0) ? 1 : 0;
        end
      end else if (sts_data[27:12] != 0) begin
        $error("status %h with nonzero bits 27:12", sts_data);
        errors++;
      end
    end
  end

  // packet driver
  logic [63:0] est_queue [$];
  int est_gap_percent = 0;

  initial begin
    est_valid = 1'b0;
    est_data = '0;
  end

  // beats leave from registers, after this edge's transfer
  always @(posedge fab_clk) begin
    automatic bit gap = ($urandom_range(99) < est_gap_percent);
    if (est_valid && est_ready && est_queue.size() != 0) begin
      void'(est_queue.pop_front());
    end
    if (!est_valid || est_ready) begin
      est_valid <= (est_queue.size() != 0) && !gap;
      est_data <= (est_queue.size() != 0) ? est_queue[0] : '0;
    end else begin
      est_valid <= 1'b1;
    end
  end

  int config_iterations = 0;
  bit config_warm = 0;
  bit config_xh = 0;
  int config_first = 0;
  int config_last = -1;

  task automatic send_preamble();
    for (int beat = 0; beat < 9; beat++) begin
      est_queue.push_back('1);
    end
  endtask

  task automatic send_config(input int iterations, input bit warm, input bit xh, input int first, input int last);
    send_preamble();
    est_queue.push_back({PKT_MARKER, PKT_CONFIG, 40'd0});
    est_queue.push_back({20'd0, 12'(last), 4'd0, 12'(first), 10'd0, xh, warm, 4'(iterations)});
    config_iterations = iterations;
    config_warm = warm;
    config_xh = xh;
    config_first = first;
    config_last = last;
  endtask

  task automatic send_matrix(input int tone, input int spread);
    tone_t entry;
    make_g(spread, entry.g);
    send_preamble();
    est_queue.push_back({PKT_MARKER, PKT_MATRIX, 28'd0, 12'(tone)});
    for (int beat = 0; beat < 128; beat++) begin
      est_queue.push_back({entry.g[beat / 8][2 * (beat % 8) + 1], entry.g[beat / 8][2 * (beat % 8)]});
    end
    if (config_iterations != 0 && tone >= config_first && tone <= config_last) begin
      entry.tone = tone;
      entry.iterations = config_iterations;
      entry.warm = config_warm;
      entry.xh = config_xh;
      expected.push_back(entry);
    end
  endtask

  task automatic wait_drained(input int limit);
    longint start = cycle;
    while ((expected.size() != 0 || est_queue.size() != 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (expected.size() != 0) begin
      $error("%0d tones not committed after %0d cycles", expected.size(), limit);
      errors++;
      expected.delete();
    end
    repeat (50) @(posedge clk);
  endtask

  function automatic longint largest_interval(input int first);
    longint largest = 0;
    for (int index = first + 1; index < commit_cycles.size(); index++) begin
      if (commit_cycles[index] - commit_cycles[index - 1] > largest) begin
        largest = commit_cycles[index] - commit_cycles[index - 1];
      end
    end
    return largest;
  endfunction

  // loads completed by the core, to know which tones a reset leaves
  int loads_done = 0;
  bit resets_seen = 0;

  always @(posedge clk) begin
    if (dut.u_sequencer.load_done) begin
      loads_done++;
    end
  end

  // sequencer events, with +trace
  bit trace = 0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (trace) begin
      if (dut.u_sequencer.load_start) begin
        $display("%0d: load start, set %0d, tone %0d", cycle, dut.u_sequencer.load_set, dut.mat_tone);
      end
      if (dut.u_sequencer.load_done) begin
        $display("%0d: load done, set %0d", cycle, dut.u_sequencer.load_set);
      end
      if (dut.u_sequencer.column_start) begin
        $display("%0d: column load start, set %0d", cycle, dut.u_sequencer.start_set);
      end
      if (dut.u_sequencer.start) begin
        $display("%0d: tone start, set %0d", cycle, dut.u_sequencer.start_set);
      end
      if (dut.u_sequencer.tone_finished) begin
        $display("%0d: last result word, set %0d", cycle, dut.u_sequencer.finished_set);
      end
      if (dut.u_sequencer.command_accept) begin
        $display("%0d: command %s, tone %0d", cycle, dut.u_sequencer.cmd_write ? "drain" : "read",
                 dut.u_sequencer.cmd_tone);
      end
      if (dut.u_sequencer.drain_done) begin
        $display("%0d: commit accepted", cycle);
      end
    end
  end

  // a reset of the stream side: tones loaded before it stay expected, the rest are gone
  task automatic keep_loaded_tones(input int commits_before, input int loads_before);
    int keep = (loads_done - loads_before) - (commit_cycles.size() - commits_before);
    while (expected.size() > keep) begin
      void'(expected.pop_back());
    end
  endtask

  initial begin
    int first;
    longint interval;
    int phases;
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 16383;
    end
    // the design starts from random state until the reset has passed its synchronizers
    $assertoff;
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    store_enabled = 1'b1;
    $asserton;
    repeat (32) @(posedge clk);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // two iterations, 2I - G, X store: commit interval
    if (phases[0]) begin
      first = commit_cycles.size();
      send_config(2, 0, 0, 0, 4095);
      for (int tone = 10; tone < 18; tone++) begin
        send_matrix(tone, (tone == 13) ? 0 : 600);
      end
      wait_drained(40000);
      interval = largest_interval(first);
      $display("phase 1: %0d commits, largest interval %0d cycles (after the first commit %0d cycles from start)",
               commit_cycles.size() - first, interval, commit_cycles[first]);
      $display("FIGURE tone_cycles %0d", interval);
      if (P == 2 && interval > 1200) begin
        $error("commit interval %0d above 1200", interval);
        errors++;
      end
    end

    // one iteration, X^H store
    if (phases[1]) begin
      first = commit_cycles.size();
      send_config(1, 0, 1, 0, 4095);
      for (int tone = 20; tone < 24; tone++) begin
        send_matrix(tone, 900);
      end
      wait_drained(40000);
      $display("phase 2: %0d commits, largest interval %0d", commit_cycles.size() - first, largest_interval(first));
    end

    // warm start from an X^H store, a range of one tone
    if (phases[2]) begin
      first = commit_cycles.size();
      send_config(2, 1, 1, 20, 23);
      for (int tone = 20; tone < 24; tone++) begin
        send_matrix(tone, 900);
      end
      send_matrix(30, 900);
      send_config(2, 1, 1, 21, 21);
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
        send_matrix(21, 900);
      end
      wait_drained(60000);
      $display("phase 3: %0d commits, largest interval %0d", commit_cycles.size() - first, largest_interval(first));
    end

    // warm start from an X store, one never written, repeated tones, saturation
    if (phases[3]) begin
      first = commit_cycles.size();
      send_config(1, 1, 0, 0, 4095);
      send_matrix(10, 600);
      send_matrix(11, 0);
      send_matrix(50, 600);
      send_matrix(10, 600);
      send_matrix(10, 0);
      send_matrix(50, 600);
      wait_drained(60000);
      $display("phase 4: %0d commits, largest interval %0d", commit_cycles.size() - first, largest_interval(first));
    end

    // back-pressure on every channel and gaps in the stream
    if (phases[4]) begin
      first = commit_cycles.size();
      req_ready_percent = 60;
      rd_valid_percent = 50;
      wr_ready_percent = 40;
      sts_ready_percent = 50;
      est_gap_percent = 30;
      send_config(3, 0, 1, 0, 4095);
      for (int tone = 60; tone < 64; tone++) begin
        send_matrix(tone, 600);
      end
      send_config(2, 1, 0, 60, 63);
      send_matrix(60, 600);
      send_matrix(61, 600);
      send_matrix(60, 600);
      wait_drained(100000);
      $display("phase 5: %0d commits, largest interval %0d", commit_cycles.size() - first, largest_interval(first));
    end

    // fab reset alone in the middle of a packet
    if (phases[5]) begin
      int commits_before;
      int loads_before;
      req_ready_percent = 100;
      rd_valid_percent = 100;
      wr_ready_percent = 100;
      sts_ready_percent = 100;
      est_gap_percent = 0;
      repeat (100) @(posedge clk);
      first = commit_cycles.size();
      commits_before = commit_cycles.size();
      loads_before = loads_done;
      expected.delete();
      send_config(2, 0, 0, 0, 4095);
      for (int tone = 70; tone < 75; tone++) begin
        send_matrix(tone, 600);
      end
      while (!(loads_done == loads_before + 3 && dut.mat_valid && dut.mat_ready && dut.mat_index == 7'd50)) begin
        @(posedge clk);
      end
      @(posedge fab_clk);
      reset_window = 1;
      fab_rst_n = 1'b0;
      est_queue.delete();
      repeat (20) @(posedge fab_clk);
      keep_loaded_tones(commits_before, loads_before);
      $display("phase 6: fab reset with %0d tones loaded and %0d committed, %0d still expected",
               loads_done - loads_before, commit_cycles.size() - commits_before, expected.size());
      fab_rst_n = 1'b1;
      resets_seen = 1;
      config_iterations = 0;
      repeat (20) @(posedge fab_clk);
      commit_words_lossy = commit_words.size();
      reset_window = 0;
      send_matrix(75, 600);
      send_config(1, 1, 0, 0, 4095);
      send_matrix(71, 600);
      send_matrix(76, 600);
      wait_drained(60000);
      $display("phase 6: %0d commits", commit_cycles.size() - first);
    end

    // core reset in the middle of a drain
    if (phases[6]) begin
      first = commit_cycles.size();
      send_config(2, 1, 1, 0, 4095);
      for (int tone = 80; tone < 84; tone++) begin
        send_matrix(tone, 600);
      end
      while (!(commit_cycles.size() == first + 1 && coef_wr_valid && coef_wr_ready && store_write_beats == 30)) begin
        @(posedge clk);
      end
      reset_window = 1;
      rst_n = 1'b0;
      est_queue.delete();
      repeat (40) @(posedge clk);
      expected.delete();
      $display("phase 7: core reset after %0d commits", commit_cycles.size() - first);
      rst_n = 1'b1;
      resets_seen = 1;
      config_iterations = 0;
      repeat (20) @(posedge clk);
      commit_words_lossy = commit_words.size();
      reset_window = 0;
      send_config(2, 1, 1, 0, 4095);
      for (int tone = 80; tone < 84; tone++) begin
        send_matrix(tone, 600);
      end
      wait_drained(60000);
      $display("phase 7: %0d commits", commit_cycles.size() - first);
    end

    // the store holds off write beats for a long time: loads go on, the array idles, nothing is overwritten
    if (phases[7]) begin
      first = commit_cycles.size();
      send_config(2, 0, 1, 0, 4095);
      for (int tone = 90; tone < 96; tone++) begin
        send_matrix(tone, 600);
      end
      while (commit_cycles.size() != first + 1) begin
        @(posedge clk);
      end
      wr_ready_percent = 0;
      repeat (6000) @(posedge clk);
      $display("phase 8: %0d commits during a stall of 6000 cycles", commit_cycles.size() - first - 1);
      wr_ready_percent = 100;
      wait_drained(60000);
      $display("phase 8: %0d commits", commit_cycles.size() - first);
    end

    // long and even iteration counts
    if (phases[8]) begin
      first = commit_cycles.size();
      send_config(15, 1, 1, 0, 4095);
      send_matrix(20, 900);
      send_matrix(21, 900);
      send_config(4, 0, 0, 0, 4095);
      send_matrix(22, 900);
      send_config(4, 1, 0, 0, 4095);
      send_matrix(22, 900);
      wait_drained(100000);
      $display("phase 9: %0d commits, largest interval %0d", commit_cycles.size() - first, largest_interval(first));
    end

    // warm tones over a range of one tone, both store formats, neither stream stalled
    if (phases[9]) begin
      for (int xh = 0; xh < 2; xh++) begin
        first = commit_cycles.size();
        send_config(2, 1, 1'(xh), 12'h320, 12'h320);
        for (int count = 0; count < 10; count++) begin
          send_matrix(12'h320, (count % 3 == 2) ? 0 : 600);
        end
        wait_drained(60000);
        interval = largest_interval(first);
        if (xh == 0) begin
          $display("phase 10: %0d commits, X store, largest interval %0d", commit_cycles.size() - first, interval);
          $display("FIGURE warm_tone_cycles_x %0d", interval);
        end else begin
          $display("phase 10: %0d commits, X^H store, largest interval %0d", commit_cycles.size() - first, interval);
          $display("FIGURE warm_tone_cycles_xh %0d", interval);
        end
        if (interval > tone_limit) begin
          // a miss is counted and the run goes on, so that both store formats are measured
          $display("ERROR: warm commit interval %0d above %0d", interval, tone_limit);
          errors++;
        end
      end
    end

    // warm tones of one index whose store format changes between them, with saturated results
    if (phases[10]) begin
      first = commit_cycles.size();
      for (int count = 0; count < 8; count++) begin
        send_config(2, 1, 1'((8'b0110_0110 >> count) & 1), 12'h321, 12'h321);
        send_matrix(12'h321, (count % 2 == 0) ? 0 : 600);
      end
      wait_drained(60000);
      interval = largest_interval(first);
      $display("phase 11: %0d commits, largest interval %0d", commit_cycles.size() - first, interval);
      if (interval > tone_limit) begin
        $display("ERROR: warm commit interval %0d above %0d", interval, tone_limit);
        errors++;
      end
    end

    // warm tones that arrive after the earlier tone of their index has finished, its result held by the store
    if (phases[11]) begin
      first = commit_cycles.size();
      for (int xh = 0; xh < 2; xh++) begin
        // the tone before: 5 then 5 after it has finished
        send_config(1, 1, 1'(xh), 0, 4095);
        send_matrix(5, 0);
        while (!dut.u_sequencer.tone_finished) begin
          @(posedge clk);
        end
        wr_ready_percent = 0;
        send_config(1, 1, 1'(!xh), 0, 4095);
        send_matrix(5, 600);
        repeat (3000) @(posedge clk);
        wr_ready_percent = 100;
        wait_drained(60000);

        // the tone before last: 6 7 then 6, and 8 9 10 then 8 with 10 waiting for 8's commit
        wr_ready_percent = 0;
        send_config(1, 1, 1'(xh), 0, 4095);
        send_matrix(6, 0);
        send_matrix(7, 600);
        repeat (4000) @(posedge clk);
        send_matrix(6, 600);
        repeat (3000) @(posedge clk);
        wr_ready_percent = 100;
        wait_drained(60000);
        wr_ready_percent = 0;
        send_matrix(8, 0);
        send_matrix(9, 600);
        send_matrix(10, 600);
        repeat (5000) @(posedge clk);
        send_config(1, 1, 1'(!xh), 0, 4095);
        send_matrix(8, 600);
        repeat (3000) @(posedge clk);
        wr_ready_percent = 100;
        wait_drained(60000);
      end
      $display("phase 12: %0d commits", commit_cycles.size() - first);
    end

    // a fabric reset drops a slow warm tone that takes its X0 from the tone before, during the forward and after it
    if (phases[12]) begin
      for (int after = 0; after < 2; after++) begin
        int commits_before;
        int loads_before;
        first = commit_cycles.size();
        commits_before = commit_cycles.size();
        loads_before = loads_done;
        est_gap_percent = 90;
        send_config(2, 1, 1'(after), 12'h322, 12'h322);
        for (int count = 0; count < 3; count++) begin
          send_matrix(12'h322, 600);
        end
        while (!(dut.u_sequencer.forward_on && dut.u_sequencer.u_loader.loading)) begin
          @(posedge clk);
        end
        if (after == 1) begin
          while (!dut.u_sequencer.tone_finished) begin
            @(posedge clk);
          end
          repeat (20) @(posedge clk);
        end
        if (!dut.u_sequencer.u_loader.loading) begin
          $error("phase 13: the tone that takes the forwarded X0 is no longer loading");
          errors++;
        end
        reset_window = 1;
        fab_rst_n = 1'b0;
        est_queue.delete();
        repeat (20) @(posedge fab_clk);
        keep_loaded_tones(commits_before, loads_before);
        fab_rst_n = 1'b1;
        resets_seen = 1;
        config_iterations = 0;
        est_gap_percent = 0;
        repeat (20) @(posedge fab_clk);
        commit_words_lossy = commit_words.size();
        reset_window = 0;
        send_config(2, 1, 1'(!after), 12'h322, 12'h322);
        send_matrix(12'h322, 600);
        send_matrix(12'h322, 0);
        wait_drained(60000);
        if (after == 0) begin
          $display("phase 13: %0d commits, reset during the forward", commit_cycles.size() - first);
        end else begin
          $display("phase 13: %0d commits, reset after the forward", commit_cycles.size() - first);
        end
      end
    end

    // a copy that falls due while the other set's tone loads its columns waits for them: A, B, A with B's read held
    // until A' loads, and A's drain held behind it
    if (phases[13]) begin
      first = commit_cycles.size();
      send_config(1, 1, 0, 12'h330, 12'h331);
      send_matrix(12'h330, 600);
      send_matrix(12'h331, 600);
      send_matrix(12'h330, 0);
      while (!(dut.u_sequencer.command_accept && !dut.u_sequencer.cmd_write && dut.u_sequencer.cmd_tone == 12'h331))
      begin
        @(posedge clk);
      end
      rd_valid_percent = 0;
      while (!(dut.u_sequencer.load_start && dut.mat_tone == 12'h330)) begin
        @(posedge clk);
      end
      repeat (100) @(posedge clk);
      wr_ready_percent = 0;
      rd_valid_percent = 100;
      while (!dut.u_sequencer.copy_start) begin
        @(posedge clk);
      end
      if (!dut.u_sequencer.columns_loaded) begin
        $error("phase 14: the copy started before the other set's columns were loaded");
        errors++;
      end
      repeat (2000) @(posedge clk);
      wr_ready_percent = 100;
      wait_drained(60000);
      $display("phase 14: %0d commits", commit_cycles.size() - first);
    end

    repeat (2000) @(posedge clk);
    if (!resets_seen && commit_statuses != commit_cycles.size()) begin
      $error("%0d commit statuses for %0d commits", commit_statuses, commit_cycles.size());
      errors++;
    end
    if (commit_words.size() > commit_words_lossy) begin
      $error("%0d commit statuses missing", commit_words.size() - commit_words_lossy);
      errors++;
    end
    $display("%0d matrices checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
