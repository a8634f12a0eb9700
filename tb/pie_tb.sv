// Self-checking testbench of pie_top with a bit-exact model of the engine and the stream parser
module pie_tb;
  import pie_pkg::*;

  typedef logic [8191:0] matrix_t;

  typedef struct {
    int      tone;
    matrix_t g;
    int      iterations;
    bit      warm_start;
    bit      store_xh;
    bit      optional;
    realtime done_at;
  } tone_entry_t;

  typedef struct {
    logic [31:0] word;
    bit          optional;
  } status_entry_t;

  localparam int HUNT = 0;
  localparam int PAYLOAD = 1;
  localparam int SKIP = 2;
  localparam int CONFIGURE = 3;

  // Loop bounds are variables so that the compiler keeps the matrix loops rolled.
  int order = ORDER;
  int entries = ORDER * ORDER;
  int beats = COEF_BEATS;

  // run settings
  real     period_ns = 0.88889;
  string   test = "workload";
  int      seed = 1;
  int      errors = 0;
  realtime watchdog_ns = 200000.0;

  // clocks
  logic   clk = 1'b0;
  logic   fab_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.3137;
    forever #1.0 fab_clk = ~fab_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // design ports
  logic          rst_n = 1'b0;
  logic          fab_rst_n = 1'b0;
  logic          est_valid = 1'b0;
  logic          est_ready;
  logic [63:0]   est_data = '0;
  logic          sts_valid;
  logic          sts_ready = 1'b0;
  logic [31:0]   sts_data;
  logic          coef_req_valid;
  logic          coef_req_ready;
  logic [1:0]    coef_req_op;
  logic [11:0]   coef_req_tone;
  logic          coef_rd_valid;
  logic          coef_rd_ready;
  logic [127:0]  coef_rd_data;
  logic          coef_wr_valid;
  logic          coef_wr_ready;
  logic [127:0]  coef_wr_data;
  logic          scan_en = 1'b0;
  logic [36:0]   scan_in = '0;
  logic [36:0]   scan_out;

  pie_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .est_data       (est_data),
    .sts_valid      (sts_valid),
    .sts_ready      (sts_ready),
    .sts_data       (sts_data),
    .coef_req_valid (coef_req_valid),
    .coef_req_ready (coef_req_ready),
    .coef_req_op    (coef_req_op),
    .coef_req_tone  (coef_req_tone),
    .coef_rd_valid  (coef_rd_valid),
    .coef_rd_ready  (coef_rd_ready),
    .coef_rd_data   (coef_rd_data),
    .coef_wr_valid  (coef_wr_valid),
    .coef_wr_ready  (coef_wr_ready),
    .coef_wr_data   (coef_wr_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // coefficient store
  logic          check_enable = 1'b0;
  logic          hold_req = 1'b0;
  logic          hold_rd = 1'b0;
  logic          hold_wr = 1'b0;
  logic          commit_event;
  logic [11:0]   commit_tone;
  matrix_t       commit_old;
  matrix_t       commit_new;
  logic          store_read_open;
  int            store_read_count;
  logic          store_write_open;
  int            store_write_count;
  int            store_requests;
  int            store_errors;

  pie_coef_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .check_enable   (check_enable),
    .hold_req       (hold_req),
    .hold_rd        (hold_rd),
    .hold_wr        (hold_wr),
    .coef_req_valid (coef_req_valid),
    .coef_req_ready (coef_req_ready),
    .coef_req_op    (coef_req_op),
    .coef_req_tone  (coef_req_tone),
    .coef_rd_valid  (coef_rd_valid),
    .coef_rd_ready  (coef_rd_ready),
    .coef_rd_data   (coef_rd_data),
    .coef_wr_valid  (coef_wr_valid),
    .coef_wr_ready  (coef_wr_ready),
    .coef_wr_data   (coef_wr_data),
    .commit_event   (commit_event),
    .commit_tone    (commit_tone),
    .commit_old     (commit_old),
    .commit_new     (commit_new),
    .read_open      (store_read_open),
    .read_count     (store_read_count),
    .write_open     (store_write_open),
    .write_count    (store_write_count),
    .requests       (store_requests),
    .errors         (store_errors)
  );

  // stall controls
  int  req_stall_percent = 0;
  int  rd_stall_percent = 0;
  int  wr_stall_percent = 0;
  int  est_gap_percent = 0;
  int  sts_stall_percent = 0;
  bit  req_stop = 1'b0;
  bit  rd_stop = 1'b0;
  bit  wr_stop = 1'b0;
  bit  est_stop = 1'b0;
  bit  sts_stop = 1'b0;

  always @(posedge clk) begin
    hold_req <= req_stop || ($urandom_range(99) < req_stall_percent);
    hold_rd <= rd_stop || ($urandom_range(99) < rd_stall_percent);
    hold_wr <= wr_stop || ($urandom_range(99) < wr_stall_percent);
  end

  always @(posedge fab_clk) begin
    sts_ready <= !(sts_stop || ($urandom_range(99) < sts_stall_percent));
  end

  // checks and the end of a run
  task automatic fail(input string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    errors++;
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    int total;
    total = errors + store_errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", total, test);
    end
    $finish;
  endtask

  // arithmetic model
  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] round_q13(input longint sum);
    longint shifted;
    shifted = (sum + 4096 - ((sum < 0) ? 1 : 0)) >>> 13;
    return saturate(shifted);
  endfunction

  function automatic int real_part(input matrix_t m, input int r, input int c);
    return int'($signed(m[32 * (16 * r + c) + 16 +: 16]));
  endfunction

  function automatic int imag_part(input matrix_t m, input int r, input int c);
    return int'($signed(m[32 * (16 * r + c) +: 16]));
  endfunction

  function automatic matrix_t multiply(input matrix_t a, input matrix_t b);
    int      a_re [256];
    int      a_im [256];
    int      b_re [256];
    int      b_im [256];
    longint  sum_re;
    longint  sum_im;
    matrix_t c;
    for (int n = 0; n < entries; n++) begin
      a_re[n] = int'($signed(a[32 * n + 16 +: 16]));
      a_im[n] = int'($signed(a[32 * n +: 16]));
      b_re[n] = int'($signed(b[32 * n + 16 +: 16]));
      b_im[n] = int'($signed(b[32 * n +: 16]));
    end
    for (int i = 0; i < order; i++) begin
      for (int j = 0; j < order; j++) begin
        sum_re = 0;
        sum_im = 0;
        for (int k = 0; k < order; k++) begin
          sum_re += longint'(a_re[16 * i + k]) * b_re[16 * k + j] - longint'(a_im[16 * i + k]) * b_im[16 * k + j];
          sum_im += longint'(a_re[16 * i + k]) * b_im[16 * k + j] + longint'(a_im[16 * i + k]) * b_re[16 * k + j];
        end
        c[32 * (16 * i + j) +: 32] = {round_q13(sum_re), round_q13(sum_im)};
      end
    end
    return c;
  endfunction

  function automatic matrix_t two_minus(input matrix_t m);
    matrix_t t;
    for (int r = 0; r < order; r++) begin
      for (int c = 0; c < order; c++) begin
        t[32 * (16 * r + c) + 16 +: 16] = saturate(longint'((r == c) ? 16384 : 0) - longint'(real_part(m, r, c)));
        t[32 * (16 * r + c) +: 16] = saturate(-longint'(imag_part(m, r, c)));
      end
    end
    return t;
  endfunction

  function automatic matrix_t conjugate_transpose(input matrix_t m);
    matrix_t h;
    for (int r = 0; r < order; r++) begin
      for (int c = 0; c < order; c++) begin
        h[32 * (16 * r + c) + 16 +: 16] = m[32 * (16 * c + r) + 16 +: 16];
        h[32 * (16 * r + c) +: 16] = saturate(-longint'(imag_part(m, c, r)));
      end
    end
    return h;
  endfunction

  function automatic matrix_t newton_schulz(input matrix_t g, input matrix_t x0, input int iterations);
    matrix_t x;
    x = x0;
    for (int n = 0; n < iterations; n++) begin
      x = multiply(x, two_minus(multiply(g, x)));
    end
    return x;
  endfunction

  function automatic matrix_t expected_result(input tone_entry_t entry, input matrix_t stored);
    matrix_t x0;
    matrix_t x;
    if (entry.warm_start) begin
      x0 = entry.store_xh ? conjugate_transpose(stored) : stored;
    end else begin
      x0 = two_minus(entry.g);
    end
    x = newton_schulz(entry.g, x0, entry.iterations);
    return entry.store_xh ? conjugate_transpose(x) : x;
  endfunction

  function automatic matrix_t identity();
    matrix_t m;
    m = '0;
    for (int r = 0; r < order; r++) begin
      m[32 * (17 * r) + 16 +: 16] = 16'h2000;
    end
    return m;
  endfunction

  function automatic matrix_t random_g(input int spread);
    matrix_t g;
    int      value;
    g = identity();
    for (int r = 0; r < order; r++) begin
      for (int c = 0; c < order; c++) begin
        if (r != c) begin
          value = int'($urandom_range(2 * spread)) - spread;
          g[32 * (16 * r + c) + 16 +: 16] = value[15:0];
          value = int'($urandom_range(2 * spread)) - spread;
          g[32 * (16 * r + c) +: 16] = value[15:0];
        end
      end
    end
    return g;
  endfunction

  // results of this G reach an imaginary part of -4 at one and two iterations
  function automatic matrix_t saturating_g();
    matrix_t g;
    g = identity();
    g[32 * 1 +: 32] = 32'h8000_3000;
    g[32 * 16 +: 32] = 32'h8000_3000;
    return g;
  endfunction

  function automatic int count_entries(input matrix_t m, input logic [15:0] imag);
    int count;
    count = 0;
    for (int n = 0; n < entries; n++) begin
      if (m[32 * n +: 16] == imag) begin
        count++;
      end
    end
    return count;
  endfunction

  // stimulus queue and packets
  logic [63:0] stream_q [$];
  longint      beats_accepted = 0;

  function automatic longint next_beat();
    return beats_accepted + longint'(stream_q.size());
  endfunction

  task automatic send_beat(input logic [63:0] beat);
    stream_q.push_back(beat);
  endtask

  task automatic send_preamble(input int beats);
    repeat (beats) send_beat('1);
  endtask

  function automatic logic [63:0] header(input logic [7:0] kind, input int tone);
    return {PKT_MARKER, kind, 28'h0, tone[11:0]};
  endfunction

  task automatic send_matrix(input int tone, input matrix_t g, input int preamble = PREAMBLE_BEATS);
    send_preamble(preamble);
    send_beat(header(PKT_MATRIX, tone));
    for (int b = 0; b < MATRIX_BEATS; b++) begin
      send_beat(g[64 * b +: 64]);
    end
  endtask

  function automatic logic [63:0] config_beat(input int iterations, input bit warm_start, input bit store_xh,
                                              input int first_tone, input int last_tone);
    return {20'h0, last_tone[11:0], 4'h0, first_tone[11:0], 10'h0, store_xh, warm_start, iterations[3:0]};
  endfunction

  task automatic send_config(input int iterations, input bit warm_start, input bit store_xh, input int first_tone,
                             input int last_tone, input logic [63:0] reserved = '0);
    send_preamble(PREAMBLE_BEATS);
    send_beat(header(PKT_CONFIG, 0));
    send_beat(config_beat(iterations, warm_start, store_xh, first_tone, last_tone) | reserved);
  endtask

  // parser model
  int          parse_state = HUNT;
  int          parse_ones = 0;
  int          parse_discarded = 0;
  int          parse_count = 0;
  int          parse_tone = 0;
  matrix_t     parse_g;
  bit          parse_uncertain = 1'b0;
  bit          config_valid = 1'b0;
  int          config_iterations = 0;
  bit          config_warm = 1'b0;
  bit          config_xh = 1'b0;
  int          config_first = 0;
  int          config_last = 0;
  tone_entry_t parse_entry;

  tone_entry_t   tone_q [$];
  status_entry_t parser_expect [$];
  status_entry_t commit_expect [$];

  task automatic expect_status(input logic [3:0] code, input int value, input bit optional);
    status_entry_t entry;
    entry.word = {code, 16'h0, value[11:0]};
    entry.optional = optional;
    parser_expect.push_back(entry);
  endtask

  task automatic model_reset();
    parse_state = HUNT;
    parse_ones = 0;
    parse_discarded = 0;
    config_valid = 1'b0;
  endtask

  task automatic model_beat(input logic [63:0] beat, input bit uncertain);
    case (parse_state)
      PAYLOAD: begin
        parse_g[64 * parse_count +: 64] = beat;
        parse_count++;
        parse_uncertain |= uncertain;
        if (parse_count == MATRIX_BEATS) begin
          parse_entry.g = parse_g;
          parse_entry.optional = parse_uncertain;
          parse_entry.done_at = $realtime;
          tone_q.push_back(parse_entry);
          parse_state = HUNT;
        end
      end
      SKIP: begin
        parse_count++;
        if (parse_count == MATRIX_BEATS) begin
          parse_state = HUNT;
        end
      end
      CONFIGURE: begin
        if (beat[3:0] != 0 && beat[27:16] <= beat[43:32] && beat[15:6] == 0 && beat[31:28] == 0
            && beat[63:44] == 0) begin
          config_valid = 1'b1;
          config_iterations = int'(beat[3:0]);
          config_warm = beat[4];
          config_xh = beat[5];
          config_first = int'(beat[27:16]);
          config_last = int'(beat[43:32]);
          expect_status(STS_CONFIG_OK, int'(beat[5:0]), uncertain);
        end else begin
          expect_status(STS_CONFIG_BAD, 0, uncertain);
        end
        parse_state = HUNT;
      end
      default: begin
        if (beat == '1) begin
          parse_ones++;
        end else if (parse_ones < PREAMBLE_BEATS) begin
          parse_ones = 0;
          parse_discarded++;
        end else begin
          parse_ones = 0;
          if (parse_discarded > 0) begin
            expect_status(STS_DISCARD, (parse_discarded > 4095) ? 4095 : parse_discarded, uncertain);
            parse_discarded = 0;
          end
          if (beat[63:48] != PKT_MARKER || beat[39:12] != 0 || !(beat[47:40] inside {PKT_MATRIX, PKT_CONFIG})) begin
            expect_status(STS_HEADER, 0, uncertain);
          end else if (beat[47:40] == PKT_CONFIG) begin
            parse_state = CONFIGURE;
          end else if (!config_valid) begin
            expect_status(STS_UNCONFIGURED, int'(beat[11:0]), uncertain);
            parse_state = SKIP;
            parse_count = 0;
          end else if (int'(beat[11:0]) < config_first || int'(beat[11:0]) > config_last) begin
            expect_status(STS_RANGE, int'(beat[11:0]), uncertain);
            parse_state = SKIP;
            parse_count = 0;
          end else begin
            parse_state = PAYLOAD;
            parse_count = 0;
            parse_uncertain = uncertain;
            parse_entry.tone = int'(beat[11:0]);
            parse_entry.iterations = config_iterations;
            parse_entry.warm_start = config_warm;
            parse_entry.store_xh = config_xh;
          end
        end
      end
    endcase
  endtask

  // resets
  int      core_low_edges = 0;
  int      fab_side_low_edges = 0;
  int      fab_fall_edges = 1000;
  logic    fab_rst_n_before = 1'b1;

  always @(posedge clk) begin
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    fab_rst_n_before <= fab_rst_n;
    if (!fab_rst_n && fab_rst_n_before) begin
      fab_fall_edges <= 1;
    end else if (fab_fall_edges < 1000) begin
      fab_fall_edges <= fab_fall_edges + 1;
    end
  end

  always @(posedge fab_clk) begin
    fab_side_low_edges <= (rst_n && fab_rst_n) ? 0 : fab_side_low_edges + 1;
  end

  // Words in flight when a reset starts may be lost with the FIFOs, so they become optional. A tone whose last
  // beat arrived shortly before a fabric reset may still be in the FIFO, so it may be dropped as partly loaded.
  task automatic mark_reset(input bit core);
    foreach (parser_expect[i]) begin
      parser_expect[i].optional = 1'b1;
    end
    foreach (commit_expect[i]) begin
      commit_expect[i].optional = 1'b1;
    end
    foreach (tone_q[i]) begin
      if (core || $realtime - tone_q[i].done_at < 150.0) begin
        tone_q[i].optional = 1'b1;
      end
    end
  endtask

  task automatic reset_core(input realtime extra_ns = 0.0);
    $display("core reset at %0.3f ns", $realtime);
    mark_reset(1'b1);
    rst_n = 1'b0;
    #(32.0 * period_ns + 0.01 + extra_ns);
    rst_n = 1'b1;
    tone_q.delete();
    model_reset();
  endtask

  task automatic reset_fabric(input realtime extra_ns = 0.0);
    $display("fabric reset at %0.3f ns", $realtime);
    mark_reset(1'b0);
    fab_rst_n = 1'b0;
    #(32.01 + extra_ns);
    fab_rst_n = 1'b1;
    model_reset();
  endtask

  task automatic reset_both();
    fork
      reset_core();
      reset_fabric();
    join
  endtask

  // reset-time protocol checks
  // A port may still take a transfer in the first three cycles after a reset input falls. The design holds a
  // registered valid up to the fourth rising edge, which is the third whole cycle when the cycle in which the
  // input falls is not counted, so the ports are checked from the fifth edge.
  always @(posedge clk) begin
    if (check_enable && core_low_edges >= 4 && (coef_req_valid !== 1'b0 || coef_wr_valid !== 1'b0
                                                || coef_rd_ready !== 1'b0)) begin
      fail("coefficient valid or coef_rd_ready high during a core reset");
    end
  end

  always @(posedge fab_clk) begin
    if (check_enable && fab_side_low_edges >= 4 && (est_ready !== 1'b0 || sts_valid !== 1'b0)) begin
      fail("est_ready or sts_valid high during a reset");
    end
    if (check_enable && ($isunknown(est_ready) || $isunknown(sts_valid))) begin
      fail("est_ready or sts_valid unknown");
    end
  end

  // ports after a release
  // The synchronized copies stay active up to the third rising edge of each clock after a reset input rises, so
  // the ports stay closed on those edges.
  int fab_open_edges = 0;
  int core_open_edges = 0;

  always @(posedge fab_clk) begin
    fab_open_edges <= (rst_n && fab_rst_n) ? ((fab_open_edges < 1000) ? fab_open_edges + 1 : 1000) : 0;
    if (check_enable && rst_n && fab_rst_n && fab_open_edges < 3 && (est_ready !== 1'b0 || sts_valid !== 1'b0)) begin
      fail("est_ready or sts_valid high within three fab_clk edges of a release");
    end
  end

  always @(posedge clk) begin
    core_open_edges <= rst_n ? ((core_open_edges < 1000) ? core_open_edges + 1 : 1000) : 0;
    if (check_enable && rst_n && core_open_edges < 3 && (coef_req_valid !== 1'b0 || coef_wr_valid !== 1'b0
                                                         || coef_rd_ready !== 1'b0)) begin
      fail("coefficient valid or coef_rd_ready high within three clk edges of a release");
    end
  end

  // clock edges, for placing reset edges clear of them
  realtime clk_rise_at = 0.0;
  realtime clk_period_seen = 1.0;
  realtime fab_rise_at = 0.0;
  realtime fab_period_seen = 2.0;

  always @(posedge clk) begin
    clk_period_seen = $realtime - clk_rise_at;
    clk_rise_at = $realtime;
  end

  always @(posedge fab_clk) begin
    fab_period_seen = $realtime - fab_rise_at;
    fab_rise_at = $realtime;
  end

  // time from t back to the last rising edge of a clock
  function automatic realtime edge_phase(input realtime t, input realtime rise_at, input realtime period);
    realtime since;
    since = t - rise_at;
    return since - period * $floor(since / period);
  endfunction

  function automatic bit clear_of_edges(input realtime t, input realtime margin);
    realtime clk_phase;
    realtime fab_phase;
    clk_phase = edge_phase(t, clk_rise_at, clk_period_seen);
    fab_phase = edge_phase(t, fab_rise_at, fab_period_seen);
    return clk_phase >= margin && clk_period_seen - clk_phase >= margin && fab_phase >= margin
           && fab_period_seen - fab_phase >= margin;
  endfunction

  // estimate stream driver
  always @(posedge fab_clk) begin
    logic [63:0] beat;
    if (est_valid && est_ready === 1'b1) begin
      beat = stream_q.pop_front();
      beats_accepted++;
      if (!rst_n || !fab_rst_n) begin
        // accepted before the synchronized reset closed the port, and lost or not: nothing is required of it
        model_beat(beat, 1'b1);
      end else begin
        model_beat(beat, 1'b0);
      end
    end
    if (!est_valid || est_ready === 1'b1) begin
      if (stream_q.size() > 0 && !est_stop && $urandom_range(99) >= est_gap_percent) begin
        est_valid <= 1'b1;
        est_data <= stream_q[0];
      end else begin
        est_valid <= 1'b0;
      end
    end
  end

  // model cases
  logic [63:0]  case_stream [0:4095];
  logic [31:0]  case_status [0:255];
  logic [127:0] case_commits [0:2047];
  int           case_status_next = 1;
  int           case_commit_next = 1;
  int           case_commit_total = 0;

  // status monitor
  bit          status_waiting = 1'b0;
  logic [31:0] status_held;
  int          statuses_seen = 0;

  // configurations seen in matched commit words
  bit          seen_warm [16];
  bit          seen_xh [16];
  bit          seen_iterations [16];
  int          commit_words_matched = 0;
  int          config_words_matched = 0;

  function automatic string values_seen(input bit seen [16], input int count);
    string text;
    text = "";
    for (int n = 0; n < count; n++) begin
      if (seen[n]) begin
        text = {text, $sformatf(" %0d", n)};
      end
    end
    return text;
  endfunction

  task automatic take_status(input logic [31:0] word);
    bit found;
    found = 1'b0;
    if ($isunknown(word)) begin
      fail("sts_data unknown while valid");
    end
    if (word[31:28] == STS_COMMIT && word[27:18] != 0) begin
      fail($sformatf("commit status %h has nonzero bits 27:18", word));
    end else if (word[31:28] != STS_COMMIT && word[27:12] != 0) begin
      fail($sformatf("status %h has nonzero bits 27:12", word));
    end
    if (word[31:28] == STS_COMMIT) begin
      while (commit_expect.size() > 0 && commit_expect[0].word != word && commit_expect[0].optional) begin
        void'(commit_expect.pop_front());
      end
      if (commit_expect.size() > 0 && commit_expect[0].word == word) begin
        void'(commit_expect.pop_front());
        found = 1'b1;
        seen_xh[word[17]] = 1'b1;
        seen_warm[word[16]] = 1'b1;
        seen_iterations[word[15:12]] = 1'b1;
        commit_words_matched++;
      end
    end else begin
      while (parser_expect.size() > 0 && parser_expect[0].word != word && parser_expect[0].optional) begin
        void'(parser_expect.pop_front());
      end
      if (parser_expect.size() > 0 && parser_expect[0].word == word) begin
        void'(parser_expect.pop_front());
        found = 1'b1;
        config_words_matched += (word[31:28] == STS_CONFIG_OK || word[31:28] == STS_CONFIG_BAD) ? 1 : 0;
      end
      if (test == "model") begin
        if (case_status_next > int'(case_status[0]) || case_status[case_status_next] != word) begin
          fail($sformatf("status %h differs from model case word %0d", word, case_status_next));
        end
        case_status_next++;
      end
    end
    if (!found) begin
      fail($sformatf("unexpected status %h (next expected: parser %h, commit %h)", word,
                     (parser_expect.size() > 0) ? parser_expect[0].word : 32'h0,
                     (commit_expect.size() > 0) ? commit_expect[0].word : 32'h0));
    end
    statuses_seen++;
  endtask

  always @(posedge fab_clk) begin
    if (check_enable && status_waiting && rst_n && fab_rst_n && fab_side_low_edges == 0
        && (sts_valid !== 1'b1 || sts_data !== status_held)) begin
      fail("sts_valid or sts_data changed before the transfer");
    end
    if (check_enable && sts_valid === 1'b1 && sts_ready) begin
      take_status(sts_data);
    end
    status_waiting = sts_valid === 1'b1 && !sts_ready;
    status_held = sts_data;
  end

  // commits
  longint commit_cycles [$];

  // the commit word carries the configuration that the tone's header was accepted with
  function automatic logic [31:0] commit_word(input tone_entry_t entry);
    return {STS_COMMIT, 10'h0, entry.store_xh, entry.warm_start, entry.iterations[3:0], entry.tone[11:0]};
  endfunction

  task automatic take_commit(input int tone, input matrix_t stored, input matrix_t committed);
    tone_entry_t   entry;
    matrix_t       expected;
    status_entry_t status;
    status.word = {STS_COMMIT, 16'h0, tone[11:0]};
    while (tone_q.size() > 0 && tone_q[0].tone != tone && tone_q[0].optional) begin
      void'(tone_q.pop_front());
    end
    if (tone_q.size() == 0 || tone_q[0].tone != tone) begin
      fail($sformatf("unexpected commit of tone %0d (next expected %0d)", tone,
                     (tone_q.size() > 0) ? tone_q[0].tone : -1));
    end else begin
      entry = tone_q.pop_front();
      status.word = commit_word(entry);
      expected = expected_result(entry, stored);
      if (committed != expected) begin
        for (int n = 0; n < entries; n++) begin
          if (committed[32 * n +: 32] != expected[32 * n +: 32]) begin
            fail($sformatf("tone %0d (%0d iterations, warm %0d, xh %0d) entry %0d,%0d is %h, expected %h",
                           tone, entry.iterations, entry.warm_start, entry.store_xh, n / 16, n % 16,
                           committed[32 * n +: 32], expected[32 * n +: 32]));
            break;
          end
        end
      end
    end
    if (test == "model") begin
      if (case_commit_next >= int'(case_commits[0]) || case_commits[case_commit_next][11:0] != tone[11:0]) begin
        fail($sformatf("commit of tone %0d differs from model case commit %0d", tone, case_commit_total));
      end else begin
        if (case_commits[case_commit_next] != 128'(status.word)) begin
          fail($sformatf("commit word %h of tone %0d differs from the Python model's %h", status.word, tone,
                         case_commits[case_commit_next][31:0]));
        end
        for (int b = 0; b < beats; b++) begin
          if (committed[128 * b +: 128] != case_commits[case_commit_next + 1 + b]) begin
            fail($sformatf("tone %0d beat %0d differs from the Python model", tone, b));
            break;
          end
        end
      end
      case_commit_next += 1 + COEF_BEATS;
      case_commit_total++;
    end
    // A commit taken in the first three core cycles of a fabric reset is in flight and its status may be lost
    // with the FIFO. A later one is posted after the reset.
    status.optional = !rst_n || (!fab_rst_n && fab_rst_n_before) || (fab_fall_edges <= 3);
    commit_expect.push_back(status);
    commit_cycles.push_back(cycle);
  endtask

  always @(posedge clk) begin
    if (commit_event) begin
      take_commit(int'(commit_tone), commit_old, commit_new);
    end
  end

  // waiting
  function automatic int required_tones();
    int count;
    count = 0;
    foreach (tone_q[i]) begin
      count += tone_q[i].optional ? 0 : 1;
    end
    return count;
  endfunction

  function automatic int required_statuses();
    int count;
    count = 0;
    foreach (parser_expect[i]) begin
      count += parser_expect[i].optional ? 0 : 1;
    end
    foreach (commit_expect[i]) begin
      count += commit_expect[i].optional ? 0 : 1;
    end
    return count;
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_beat(input longint index);
    while (beats_accepted <= index) begin
      @(posedge fab_clk);
    end
  endtask

  // Wait until every beat is parsed, every required tone committed and every required status seen, then give
  // optional tones time to finish before they are dropped from the expectations.
  task automatic wait_idle(input int settle_cycles = 300);
    forever begin
      @(posedge clk);
      if (stream_q.size() == 0 && !est_valid && parse_state == HUNT && required_tones() == 0
          && required_statuses() == 0 && !store_read_open && !store_write_open) begin
        break;
      end
    end
    if (tone_q.size() > 0) begin
      wait_cycles(3000);
    end
    wait_cycles(settle_cycles);
    tone_q.delete();
    parser_expect.delete();
    commit_expect.delete();
  endtask

  task automatic stalls_off();
    req_stall_percent = 0;
    rd_stall_percent = 0;
    wr_stall_percent = 0;
    est_gap_percent = 0;
    sts_stall_percent = 0;
    req_stop = 1'b0;
    rd_stop = 1'b0;
    wr_stop = 1'b0;
    est_stop = 1'b0;
    sts_stop = 1'b0;
  endtask

  // tests
  task automatic run_workload();
    longint worst;
    send_config(2, 1'b0, 1'b0, 0, 4095);
    for (int n = 0; n < 10; n++) begin
      send_matrix(17 * n + 3, random_g(400));
    end
    wait_idle();
    worst = 0;
    for (int n = 1; n < commit_cycles.size(); n++) begin
      if (commit_cycles[n] - commit_cycles[n - 1] > worst) begin
        worst = commit_cycles[n] - commit_cycles[n - 1];
      end
    end
    if (commit_cycles.size() != 10) begin
      fail($sformatf("%0d commits, expected 10", commit_cycles.size()));
    end
    $display("FIGURE tone_cycles %0d", worst);
    if (worst > 1200) begin
      fail($sformatf("%0d cycles between commits, above the 1200 limit", worst));
    end
  endtask

  task automatic run_model();
    string cases;
    // +cases names another folder, for a copy of the sources that is run from elsewhere
    cases = "tests/cases";
    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, "/model_stream.hex"}, case_stream);
    $readmemh({cases, "/model_status.hex"}, case_status);
    $readmemh({cases, "/model_commits.hex"}, case_commits);
    if ($isunknown(case_stream[0]) || case_stream[0] == 0 || $isunknown(case_commits[0])
        || $isunknown(case_status[0])) begin
      fail($sformatf("model cases could not be read from %s", cases));
      return;
    end
    for (int n = 1; n <= int'(case_stream[0]); n++) begin
      send_beat(case_stream[n]);
    end
    wait_idle();
    if (case_commit_next != int'(case_commits[0]) + 1 || case_status_next != int'(case_status[0]) + 1) begin
      fail($sformatf("model case not consumed: %0d commits, %0d statuses", case_commit_total,
                     case_status_next - 1));
    end
    $display("model case: %0d commits and %0d statuses agree", case_commit_total, case_status_next - 1);
  endtask

  task automatic run_warm();
    // range of one tone, back to back
    send_config(2, 1'b1, 1'b0, 5, 5);
    send_matrix(5, random_g(400));
    send_matrix(5, random_g(400));
    send_matrix(6, random_g(400));
    send_matrix(5, random_g(400));
    wait_idle();
    // two tones, 5 6 5
    send_config(2, 1'b1, 1'b0, 5, 6);
    send_matrix(5, random_g(400));
    send_matrix(6, random_g(400));
    send_matrix(5, random_g(400));
    send_matrix(4, random_g(400));
    wait_idle();
    // the second 5 waits for the first one's commit, held back by coef_wr_ready
    send_config(2, 1'b1, 1'b0, 5, 6);
    send_matrix(5, random_g(400));
    send_matrix(5, random_g(400));
    send_matrix(6, random_g(400));
    wait (store_write_open);
    wr_stop = 1'b1;
    wait_cycles(2500);
    wr_stop = 1'b0;
    wait_idle();
    // three tones with slow reads and a gap
    rd_stall_percent = 60;
    send_config(3, 1'b1, 1'b0, 4, 6);
    send_matrix(4, random_g(400));
    send_matrix(5, random_g(400));
    send_matrix(6, random_g(400));
    send_matrix(4, random_g(400));
    send_matrix(6, random_g(400));
    send_matrix(5, random_g(400));
    send_matrix(5, random_g(400));
    wait_idle();
    stalls_off();
    // a warm tone after a cold one of the same index
    send_config(2, 1'b0, 1'b0, 8, 8);
    send_matrix(8, random_g(400));
    send_config(1, 1'b1, 1'b0, 8, 9);
    send_matrix(8, random_g(400));
    send_matrix(9, random_g(400));
    send_matrix(8, random_g(400));
    wait_idle();
  endtask

  task automatic run_xh();
    matrix_t expected;
    tone_entry_t entry;
    // warm start off
    send_config(2, 1'b0, 1'b1, 0, 15);
    send_matrix(1, random_g(400));
    send_matrix(2, random_g(400));
    wait_idle();
    // a saturating result: -4 in X becomes 4 - 2^-13 in the store
    entry.g = saturating_g();
    entry.iterations = 1;
    entry.warm_start = 1'b0;
    entry.store_xh = 1'b1;
    expected = newton_schulz(entry.g, two_minus(entry.g), 1);
    if (count_entries(expected, 16'h8000) == 0 || count_entries(expected_result(entry, '0), 16'h7fff) == 0) begin
      fail("the saturating case does not saturate");
    end
    send_config(1, 1'b0, 1'b1, 0, 15);
    send_matrix(3, saturating_g());
    send_config(2, 1'b0, 1'b1, 0, 15);
    send_matrix(4, saturating_g());
    wait_idle();
    // warm start on, reading X^H back
    send_config(2, 1'b1, 1'b1, 0, 15);
    send_matrix(1, random_g(400));
    send_matrix(3, random_g(400));
    send_matrix(1, random_g(400));
    send_matrix(4, saturating_g());
    send_matrix(7, random_g(400));
    wait_idle();
    // plain store again, from a matrix stored as X^H
    send_config(2, 1'b1, 1'b0, 0, 15);
    send_matrix(2, random_g(400));
    send_config(2, 1'b0, 1'b0, 0, 15);
    send_matrix(3, saturating_g());
    wait_idle();
  endtask

  task automatic random_traffic(input int tones);
    int tone;
    int choice;
    for (int n = 0; n < tones; n++) begin
      choice = $urandom_range(19);
      if (choice < 3) begin
        send_config($urandom_range(1, 3), 1'($urandom_range(1)), 1'($urandom_range(1)), $urandom_range(3),
                    $urandom_range(4, 7));
      end else if (choice == 3) begin
        send_preamble(PREAMBLE_BEATS);
        send_beat(header(8'h07, 0));
        send_beat(64'h1234);
      end else if (choice == 4) begin
        send_beat(64'h5);
      end
      tone = $urandom_range(7);
      send_matrix(tone, random_g(400), PREAMBLE_BEATS + $urandom_range(3));
    end
  endtask

  task automatic run_stall();
    // drain stopped by coef_wr_ready
    send_config(2, 1'b1, 1'b0, 0, 7);
    random_traffic(4);
    wait_beat(next_beat() - 200);
    wr_stop = 1'b1;
    wait_cycles(3000);
    wr_stop = 1'b0;
    wait_idle();
    // requests stopped by coef_req_ready
    send_config(2, 1'b1, 1'b1, 0, 7);
    random_traffic(4);
    wait_beat(next_beat() - 300);
    req_stop = 1'b1;
    wait_cycles(3000);
    req_stop = 1'b0;
    wait_idle();
    // warm-start reads stopped by coef_rd_valid
    send_config(2, 1'b1, 1'b0, 0, 7);
    send_matrix(2, random_g(400));
    send_matrix(3, random_g(400));
    send_matrix(2, random_g(400));
    wait_beat(next_beat() - 250);
    rd_stop = 1'b1;
    wait_cycles(3000);
    rd_stop = 1'b0;
    wait_idle();
    // stream stopped in mid-packet
    send_config(2, 1'b0, 1'b0, 0, 7);
    send_matrix(1, random_g(400));
    send_matrix(6, random_g(400));
    wait_beat(next_beat() - 70);
    est_stop = 1'b1;
    wait_cycles(3000);
    est_stop = 1'b0;
    wait_idle();
    // status stopped: the status FIFO fills and the parser stops the stream
    sts_stop = 1'b1;
    for (int n = 0; n < 12; n++) begin
      send_config(2, 1'b0, n[0], 0, 7);
    end
    send_matrix(4, random_g(400));
    repeat (1500) @(posedge fab_clk);
    if (est_ready !== 1'b0 || stream_q.size() == 0) begin
      fail("a stalled status stream did not stop the estimate stream");
    end
    sts_stop = 1'b0;
    wait_idle();
    // everything at random
    req_stall_percent = 30;
    rd_stall_percent = 40;
    wr_stall_percent = 40;
    est_gap_percent = 30;
    sts_stall_percent = 50;
    send_config(2, 1'b1, 1'b0, 0, 7);
    random_traffic(8);
    wait_idle();
    stalls_off();
  endtask

  task automatic run_iterations();
    send_config(1, 1'b0, 1'b0, 0, 31);
    send_matrix(10, random_g(400));
    send_matrix(11, random_g(400));
    send_config(3, 1'b0, 1'b0, 0, 31);
    send_matrix(12, random_g(400));
    send_config(15, 1'b0, 1'b0, 0, 31);
    send_matrix(13, random_g(400));
    send_config(15, 1'b1, 1'b1, 0, 31);
    send_matrix(12, random_g(400));
    send_config(3, 1'b1, 1'b0, 10, 20);
    send_matrix(10, random_g(400));
    wait_idle();
    // a gap longer than a tone between packets and inside one
    send_config(2, 1'b0, 1'b0, 0, 31);
    send_matrix(14, random_g(400));
    wait_idle();
    wait_cycles(1500);
    send_matrix(15, random_g(400));
    wait_beat(next_beat() - 60);
    est_stop = 1'b1;
    wait_cycles(1500);
    est_stop = 1'b0;
    send_matrix(16, random_g(400));
    wait_idle();
    // dropped packets between tones
    send_matrix(17, random_g(400));
    send_matrix(40, random_g(400));
    send_matrix(18, random_g(400));
    send_preamble(PREAMBLE_BEATS);
    send_beat({16'ha5c4, 48'h01_0000_0013});
    for (int b = 0; b < MATRIX_BEATS; b++) begin
      send_beat({$urandom, $urandom});
    end
    send_matrix(19, random_g(400));
    send_preamble(PREAMBLE_BEATS - 1);
    send_beat(header(PKT_MATRIX, 20));
    send_matrix(21, random_g(400));
    wait_idle();
  endtask

  task automatic run_config_change();
    // back to back between tones that compute, with a reject that leaves the one in force
    send_config(2, 1'b0, 1'b0, 0, 63);
    send_matrix(1, random_g(400));
    send_config(15, 1'b1, 1'b1, 0, 63);
    send_config(1, 1'b0, 1'b1, 0, 63);
    send_matrix(2, random_g(400));
    send_config(0, 1'b1, 1'b0, 0, 63);
    send_matrix(3, random_g(400));
    send_config(2, 1'b1, 1'b0, 0, 63);
    send_config(15, 1'b0, 1'b0, 0, 63);
    send_matrix(1, random_g(400));
    send_config(1, 1'b1, 1'b1, 0, 63);
    send_matrix(2, random_g(400));
    send_config(2, 1'b1, 1'b0, 2, 3);
    send_matrix(3, random_g(400));
    send_matrix(2, random_g(400));
    wait_idle();

    // The first drain is held, so the next tone computes and the two after it load into the sets whose results
    // wait. Each of them has its own configuration, which differs from its set's previous one in every field.
    send_config(3, 1'b0, 1'b1, 0, 63);
    send_matrix(10, random_g(400));
    send_config(1, 1'b0, 1'b0, 0, 63);
    send_matrix(11, random_g(400));
    send_config(4, 1'b1, 1'b1, 0, 63);
    send_config(2, 1'b1, 1'b0, 0, 63);
    send_matrix(12, random_g(400));
    send_config(0, 1'b0, 1'b1, 0, 63);
    send_config(15, 1'b1, 1'b1, 0, 63);
    send_matrix(13, random_g(400));
    send_config(1, 1'b1, 1'b0, 0, 63);
    send_matrix(10, random_g(400));
    wait (store_write_open);
    wr_stop = 1'b1;
    wait_cycles(3000);
    if (tone_q.size() < 4 || stream_q.size() == 0) begin
      fail($sformatf("the held drain left %0d tones waiting and the stream running", tone_q.size()));
    end
    wr_stop = 1'b0;
    wait_idle();

    // the first commit request held, one index throughout, warm tones waiting for the results before them
    send_config(2, 1'b0, 1'b0, 20, 20);
    send_matrix(20, random_g(400));
    send_config(1, 1'b0, 1'b1, 20, 20);
    send_matrix(20, random_g(400));
    send_config(2, 1'b1, 1'b0, 20, 20);
    send_matrix(20, random_g(400));
    send_config(1, 1'b1, 1'b1, 20, 20);
    send_matrix(20, random_g(400));
    wait (store_write_open);
    req_stop = 1'b1;
    wait (store_write_count == COEF_BEATS);
    wait_cycles(3000);
    req_stop = 1'b0;
    wait_idle();

    // The status FIFO is filled by configuration statuses, so the port waits to post each commit word while the
    // other set's result, with another configuration, is computed.
    sts_stop = 1'b1;
    for (int n = 0; n < 5; n++) begin
      send_config(n + 4, n[0], n[1], 0, 63);
    end
    send_config(1, 1'b0, 1'b1, 0, 63);
    send_matrix(30, random_g(400));
    send_config(2, 1'b1, 1'b0, 0, 63);
    send_matrix(31, random_g(400));
    send_config(15, 1'b0, 1'b0, 0, 63);
    send_matrix(32, random_g(400));
    wait_cycles(4000);
    sts_stop = 1'b0;
    wait_idle();

    // one to three configurations before every tone, under random stalls
    req_stall_percent = 20;
    rd_stall_percent = 25;
    wr_stall_percent = 30;
    est_gap_percent = 20;
    sts_stall_percent = 30;
    for (int n = 0; n < 10; n++) begin
      repeat ($urandom_range(1, 3)) begin
        send_config($urandom_range(3), 1'($urandom_range(1)), 1'($urandom_range(1)), 0, 7);
      end
      send_matrix($urandom_range(7), random_g(400));
    end
    wait_idle();
    stalls_off();

    // A commit word waits in the port behind a full status FIFO while the other set's tone finishes and then a
    // tone of its own set, with another configuration.
    sts_stop = 1'b1;
    for (int n = 0; n < 5; n++) begin
      send_config(n + 4, n[0], n[1], 0, 63);
    end
    send_config(2, 1'b0, 1'b0, 0, 63);
    send_matrix(40, random_g(400));
    send_config(1, 1'b1, 1'b1, 0, 63);
    send_matrix(41, random_g(400));
    send_config(3, 1'b0, 1'b0, 0, 63);
    send_matrix(42, random_g(400));
    send_matrix(43, random_g(400));
    wait_cycles(9000);
    sts_stop = 1'b0;
    wait_idle();

    // A result waits undrained behind a commit word held first by the commit request and then by a full status
    // FIFO, while the other set's tone finishes and a tone with another configuration loads into its set.
    sts_stop = 1'b1;
    for (int n = 0; n < 4; n++) begin
      send_config(n + 4, n[0], n[1], 0, 63);
    end
    send_config(2, 1'b0, 1'b0, 0, 63);
    send_matrix(50, random_g(400));
    send_config(1, 1'b1, 1'b1, 0, 63);
    send_matrix(51, random_g(400));
    send_config(3, 1'b0, 1'b0, 0, 63);
    send_matrix(52, random_g(400));
    send_matrix(53, random_g(400));
    send_config(1, 1'b0, 1'b1, 0, 63);
    send_matrix(54, random_g(400));
    wait (store_write_open);
    wait (!store_write_open);
    req_stop = 1'b1;
    wait_cycles(2500);
    req_stop = 1'b0;
    wait_cycles(9000);
    sts_stop = 1'b0;
    wait_idle();

    if (!(seen_warm[0] && seen_warm[1] && seen_xh[0] && seen_xh[1] && seen_iterations[1] && seen_iterations[2]
          && seen_iterations[15])) begin
      fail("the commit words did not cover both values of warm_start and store_xh and 1, 2 and 15 iterations");
    end
    $display("FIGURE config_commits %0d", commit_words_matched);
  endtask

  task automatic run_config_words();
    int          words_before;
    int          words_sent;
    int          iterations;
    bit          warm_start;
    bit          store_xh;
    int          first_tone;
    int          last_tone;
    logic [63:0] reject;

    // Every iteration count with every pair of flags, a reject after every fifth and two tones after every fourth,
    // one just out of range and one in it. A reject has another iteration count and both flags inverted, so one
    // that took effect would show in the commit word and result of the tones after it.
    words_before = config_words_matched;
    words_sent = 0;
    sts_stall_percent = 30;
    for (int n = 0; n < 60; n++) begin
      iterations = n % 15 + 1;
      warm_start = 1'((n / 15) % 2);
      store_xh = 1'(n / 30);
      first_tone = 67 * n;
      last_tone = first_tone + n % 8;
      send_config(iterations, warm_start, store_xh, first_tone, last_tone);
      words_sent++;

      if (n % 5 == 4) begin
        reject = config_beat(iterations % 15 + 1, !warm_start, !store_xh, first_tone, last_tone);
        case (n / 5)
          0: reject[3:0] = 4'h0;
          1: reject[43:32] = 12'(first_tone - 1);
          2: reject[6] = 1'b1;
          3: reject[15] = 1'b1;
          4: reject[28] = 1'b1;
          5: reject[31] = 1'b1;
          6: reject[44] = 1'b1;
          7: reject[63] = 1'b1;
          8: begin
            reject[3:0] = 4'h0;
            reject[43:32] = 12'(first_tone - 1);
          end
          9: begin
            reject[27:16] = 12'hfff;
            reject[43:32] = 12'h0;
          end
          10: reject[15:6] = '1;
          default: reject[63:44] = '1;
        endcase
        send_preamble(PREAMBLE_BEATS);
        send_beat(header(PKT_CONFIG, 0));
        send_beat(reject);
        words_sent++;
      end

      if (n % 4 == 3) begin
        send_matrix(last_tone + 1, random_g(400));
        send_matrix(last_tone, random_g(400));
      end
    end
    wait_idle();
    stalls_off();

    if (config_words_matched - words_before != words_sent) begin
      fail($sformatf("%0d of %0d configuration words matched", config_words_matched - words_before, words_sent));
    end
    for (int n = 1; n < 16; n++) begin
      if (!seen_iterations[n]) begin
        fail($sformatf("no commit word with %0d iterations", n));
      end
    end
    if (!(seen_warm[0] && seen_warm[1] && seen_xh[0] && seen_xh[1])) begin
      fail("the commit words did not cover both values of warm_start and store_xh");
    end
    $display("FIGURE config_words %0d", config_words_matched - words_before);
  endtask

  task automatic run_framing();
    matrix_t g;
    g = random_g(400);
    // nothing configured yet
    send_matrix(3, g);
    // configuration rejects
    send_config(0, 1'b0, 1'b0, 0, 15);
    send_config(2, 1'b0, 1'b0, 9, 8);
    send_config(2, 1'b0, 1'b0, 0, 15, 64'h40);
    send_config(2, 1'b0, 1'b0, 0, 15, 64'h8000);
    send_config(2, 1'b0, 1'b0, 0, 15, 64'h1000_0000);
    send_config(2, 1'b0, 1'b0, 0, 15, 64'h0000_1000_0000_0000);
    send_config(2, 1'b0, 1'b0, 0, 15, 64'h8000_0000_0000_0000);
    send_matrix(3, g);
    send_preamble(PREAMBLE_BEATS);
    send_beat(header(PKT_CONFIG, 0));
    send_beat('1);
    // The all-ones beat above belongs to the configuration packet, so eight more ones are a short preamble and
    // this header and its payload are discarded.
    send_matrix(3, g, PREAMBLE_BEATS - 1);
    // a good one, then tones in and out of range
    send_config(2, 1'b0, 1'b0, 2, 10);
    send_matrix(1, g);
    send_matrix(11, g);
    send_matrix(2, g);
    send_matrix(10, random_g(400));
    // bad marker, unknown types and reserved header bits, each with a payload
    send_preamble(PREAMBLE_BEATS);
    send_beat({16'ha5c2, 48'h01_0000_0004});
    for (int b = 0; b < MATRIX_BEATS; b++) begin
      send_beat(g[64 * b +: 64]);
    end
    send_preamble(PREAMBLE_BEATS);
    send_beat(header(8'h03, 4));
    send_beat(64'h1);
    send_beat(64'h2);
    send_preamble(PREAMBLE_BEATS);
    send_beat(header(8'h00, 4));
    send_preamble(PREAMBLE_BEATS);
    send_beat(header(PKT_MATRIX, 4) | 64'h1000);
    send_preamble(PREAMBLE_BEATS);
    send_beat(header(PKT_CONFIG, 0) | 64'h80_0000_0000);
    send_beat(config_beat(2, 1'b0, 1'b0, 0, 15));
    // short preamble, then a long one
    send_preamble(PREAMBLE_BEATS - 1);
    send_beat(header(PKT_MATRIX, 4));
    for (int b = 0; b < MATRIX_BEATS; b++) begin
      send_beat(g[64 * b +: 64]);
    end
    send_matrix(5, random_g(400), 30);
    // runs of ones too short to frame
    send_preamble(5);
    send_beat(64'h77);
    send_preamble(8);
    send_beat(header(PKT_MATRIX, 6));
    send_preamble(PREAMBLE_BEATS);
    send_beat(header(PKT_MATRIX, 6));
    for (int b = 0; b < MATRIX_BEATS; b++) begin
      send_beat(g[64 * b +: 64]);
    end
    // a configuration while tones are loaded applies from the next header
    send_config(3, 1'b1, 1'b1, 2, 10);
    send_matrix(7, random_g(400));
    wait_idle();
    // discarded count saturates
    for (int b = 0; b < 4100; b++) begin
      send_beat(64'(b + 1));
    end
    send_config(2, 1'b0, 1'b0, 0, 15);
    send_matrix(8, random_g(400));
    wait_idle();
  endtask

  task automatic run_core_reset();
    longint start;
    $display("phase at %0.1f ns: mid-packet", $realtime);
    send_config(2, 1'b0, 1'b0, 0, 63);
    send_matrix(10, random_g(400));
    start = next_beat();
    send_matrix(11, random_g(400));
    send_matrix(12, random_g(400));
    send_config(2, 1'b0, 1'b0, 0, 63);
    send_matrix(13, random_g(400));
    wait_beat(start + 70);
    reset_core();
    wait_idle();
    $display("phase at %0.1f ns: mid warm-start read", $realtime);
    rd_stall_percent = 80;
    send_config(2, 1'b1, 1'b0, 0, 63);
    send_matrix(20, random_g(400));
    wait (store_read_open && store_read_count >= 20);
    reset_core();
    send_config(2, 1'b1, 1'b0, 0, 63);
    send_matrix(20, random_g(400));
    wait_idle();
    stalls_off();
    $display("phase at %0.1f ns: mid drain", $realtime);
    wr_stall_percent = 80;
    send_config(2, 1'b0, 1'b0, 0, 63);
    send_matrix(30, random_g(400));
    wait (store_write_open && store_write_count >= 30);
    reset_core();
    wr_stall_percent = 0;
    send_matrix(31, random_g(400));
    send_config(2, 1'b1, 1'b0, 0, 63);
    send_matrix(30, random_g(400));
    wait_idle();
    $display("phase at %0.1f ns: drain with all beats written but not committed", $realtime);
    send_config(1, 1'b0, 1'b0, 0, 63);
    send_matrix(32, random_g(400));
    wait (store_write_open);
    req_stop = 1'b1;
    wait (store_write_count == COEF_BEATS);
    wait_cycles(5);
    reset_core();
    stalls_off();
    send_config(1, 1'b1, 1'b0, 0, 63);
    send_matrix(32, random_g(400));
    wait_idle();
    $display("phase at %0.1f ns: both resets together, mid-packet with a tone computing", $realtime);
    send_config(2, 1'b0, 1'b0, 0, 63);
    send_matrix(40, random_g(400));
    start = next_beat();
    send_matrix(41, random_g(400));
    send_config(2, 1'b0, 1'b0, 0, 63);
    send_matrix(42, random_g(400));
    wait_beat(start + 40);
    reset_both();
    wait_idle();
  endtask

  task automatic run_fab_reset();
    longint start;
    $display("phase at %0.1f ns: mid-packet, with a loaded tone that must commit", $realtime);
    send_config(2, 1'b0, 1'b0, 0, 63);
    send_matrix(10, random_g(400));
    start = next_beat();
    send_matrix(11, random_g(400));
    send_matrix(12, random_g(400));
    send_config(2, 1'b0, 1'b0, 0, 63);
    send_matrix(13, random_g(400));
    wait_beat(start + 90);
    reset_fabric();
    wait_idle();
    $display("phase at %0.1f ns: mid warm-start read", $realtime);
    rd_stall_percent = 85;
    send_config(2, 1'b1, 1'b1, 0, 63);
    send_matrix(20, random_g(400));
    wait (store_read_open && store_read_count >= 20);
    reset_fabric();
    send_config(2, 1'b1, 1'b1, 0, 63);
    send_matrix(20, random_g(400));
    wait_idle();
    stalls_off();
    $display("phase at %0.1f ns: mid drain, the commit status posted after the reset", $realtime);
    wr_stall_percent = 85;
    send_config(2, 1'b0, 1'b0, 0, 63);
    send_matrix(30, random_g(400));
    wait (store_write_open && store_write_count >= 30);
    reset_fabric();
    send_matrix(31, random_g(400));
    send_config(2, 1'b0, 1'b0, 0, 63);
    send_matrix(32, random_g(400));
    wait_idle();
    stalls_off();
    $display("phase at %0.1f ns: statuses waiting in the FIFO are lost, tones are not", $realtime);
    sts_stop = 1'b1;
    for (int n = 0; n < 6; n++) begin
      send_config(2, 1'b0, 1'b0, 0, 63);
    end
    send_matrix(33, random_g(400));
    wait (commit_expect.size() > 0);
    repeat (50) @(posedge fab_clk);
    sts_stop = 1'b0;
    #0.37;
    reset_fabric();
    send_matrix(34, random_g(400));
    send_config(2, 1'b1, 1'b0, 0, 63);
    send_matrix(35, random_g(400));
    wait_idle();
    $display("phase at %0.1f ns: a status held at sts_data through a fabric reset", $realtime);
    sts_stop = 1'b1;
    send_config(0, 1'b0, 1'b0, 0, 63);
    send_config(0, 1'b0, 1'b0, 0, 63);
    wait (sts_valid === 1'b1);
    repeat (10) @(posedge fab_clk);
    reset_fabric();
    repeat (10) @(posedge fab_clk);
    sts_stop = 1'b0;
    send_config(2, 1'b0, 1'b0, 0, 63);
    send_matrix(36, random_g(400));
    wait_idle();
    // The commit request is held until the reset has passed its synchronizers, so the commit status must follow.
    for (int delay = 2; delay <= 4; delay += 2) begin
      $display("phase at %0.1f ns: a commit released %0d cycles into a fabric reset", $realtime, delay);
      send_config(1, 1'b0, 1'b0, 0, 63);
      send_matrix(37 + delay, random_g(400));
      wait (store_write_open);
      req_stop = 1'b1;
      wait (store_write_count == COEF_BEATS);
      wait_cycles(5);
      #0.1;
      fork
        reset_fabric();
        begin
          wait_cycles(delay);
          req_stop = 1'b0;
        end
      join
      wait_cycles(1000);
      if (commit_expect.size() != 0) begin
        fail($sformatf("no commit status for tone %0d", 37 + delay));
        finish_run();
      end
      wait_idle();
    end
  endtask

  task automatic sweep_fabric();
    longint start;
    for (int step = 0; step < 24; step++) begin
      send_config(1, step[0], step[1], 0, 63);
      send_matrix(step, random_g(400));
      start = next_beat();
      send_matrix(step + 32, random_g(400));
      send_matrix(step + 1, random_g(400));
      sts_stall_percent = (step % 3 == 0) ? 60 : 0;
      wait_beat(start + 100 + longint'(step) % 3);
      #(0.17 * step);
      reset_fabric(0.23 * step);
      wait_idle();
    end
    stalls_off();
    send_config(2, 1'b0, 1'b0, 0, 63);
    send_matrix(50, random_g(400));
    wait_idle();
  endtask

  // Waits for a fab_clk edge whose transfer edge, 14 ns later, follows a clk edge by the given phase. The
  // tolerance widens when a core clock period from +period_ns gives few phases.
  task automatic align_fabric_edge(input realtime phase);
    realtime tolerance;
    realtime seen;
    tolerance = 0.005;
    for (int edges = 1; ; edges++) begin
      @(posedge fab_clk);
      seen = edge_phase($realtime + 14.0, clk_rise_at, clk_period_seen);
      if (seen >= phase - tolerance && seen <= phase + tolerance) begin
        break;
      end
      if (edges >= 120 && edges % 8 == 0) begin
        tolerance *= 2.0;
      end
    end
  endtask

  // Pulls one reset input low from now until the given time.
  task automatic hold_reset(input bit core, input realtime release_at);
    if (core) begin
      rst_n = 1'b0;
    end else begin
      fab_rst_n = 1'b0;
    end
    #(release_at - $realtime);
    if (core) begin
      rst_n = 1'b1;
    end else begin
      fab_rst_n = 1'b1;
    end
  endtask

  // One step of a minimum-length sweep. A tone computes while the last beat of a configuration packet crosses
  // the est FIFO and its status crosses the status FIFO. The beat is accepted 14 ns after an aligned fab_clk
  // edge, and rst_n, or rst_n and fab_rst_n together, fall at that edge plus the offset. Each input is low
  // across exactly its minimum number of rising edges of its own clock and rises at the phase at which it fell.
  // The next packets are offered from the last fab_clk edge before the release, and with held set, sts_ready
  // stays low from before the status arrives until that edge.
  task automatic sweep_step(input bit both, input int step, input realtime phase, input realtime offset,
                           input bit held);
    realtime aligned;
    realtime fall;
    realtime core_release;
    realtime fab_release;
    realtime last_release;
    string   note;

    // a tone in the engine, then a configuration packet held back before its last beat
    send_config(2, 1'b0, 1'b0, 0, 63);
    send_matrix(20, random_g(400));
    send_preamble(PREAMBLE_BEATS);
    send_beat(header(PKT_CONFIG, 0));
    wait_beat(next_beat() - 1);
    est_stop = 1'b1;
    // Its range leaves out the tone sent after the reset, so a configuration that survives shows as out of range.
    send_beat(config_beat(1, 1'b1, 1'b1, 4, 8));
    wait_cycles(100);
    sts_stop = held;

    // reset edges clear of both clocks
    align_fabric_edge(phase);
    aligned = $realtime;
    fall = aligned + 14.0 + offset;
    while (!clear_of_edges(fall, 0.02)) begin
      fall += 0.01;
    end
    core_release = fall + 32.0 * clk_period_seen;
    if (!clear_of_edges(core_release, 0.003)) begin
      core_release += 0.006;
    end
    fab_release = fall + 16.0 * fab_period_seen;
    if (!clear_of_edges(fab_release, 0.003)) begin
      fab_release += 0.006;
    end
    last_release = both ? fab_release : core_release;

    fork
      begin
        // offered from the edge 12 ns after the aligned one
        #(aligned + 10.5 - $realtime);
        est_stop = 1'b0;
      end
      begin
        #(fall - $realtime);
        note = held ? ", status held" : "";
        $display("step %0d: %s reset at %0.3f ns, %0.3f ns from the crossing%s", step, both ? "double" : "core",
                 $realtime, $realtime - aligned - 14.0, note);
        // The specification leaves free whether words in flight at the fall are delivered or lost.
        mark_reset(1'b1);
        fork
          hold_reset(1'b1, core_release);
          if (both) begin
            hold_reset(1'b0, fab_release);
          end
          begin
            // a stray beat, a matrix that no configuration admits, a configuration and a tone
            #(last_release - 2.01 - $realtime);
            sts_stop = 1'b0;
            send_beat({48'h0bad_0000_0000, step[15:0]});
            send_matrix(21, random_g(400));
            send_config(1, 1'b0, 1'b0, 0, 63);
            send_matrix(22, random_g(400));
          end
        join
        // Both FIFOs are cleared, so nothing from before the reset may appear after it.
        tone_q.delete();
        parser_expect.delete();
        commit_expect.delete();
        model_reset();
      end
    join
    wait_idle(100);
  endtask

  // The offsets run from before the port closes ahead of the beat to after the status's read pointer is back in
  // the clk domain, in steps of half a clk period.
  task automatic sweep_minimum(input bit both);
    realtime phase;
    phase = both ? 0.65 : 0.3;
    for (int step = 0; step < 45; step++) begin
      sweep_step(both, step, phase, -8.0 + 0.44 * step, step[0]);
    end
  endtask

  task automatic run_reset_sweep();
    string part;
    part = "all";
    void'($value$plusargs("sweep=%s", part));
    if (part == "all" || part == "fabric") begin
      sweep_fabric();
    end
    if (part == "all" || part == "core") begin
      sweep_minimum(1'b0);
    end
    if (part == "all" || part == "both") begin
      sweep_minimum(1'b1);
    end
    if (!(part inside {"all", "fabric", "core", "both"})) begin
      fail($sformatf("unknown sweep %s", part));
    end
  endtask

  task automatic run_random();
    bit with_resets;
    with_resets = $test$plusargs("resets");
    for (int round = 0; round < 6; round++) begin
      req_stall_percent = $urandom_range(2) * 20;
      rd_stall_percent = $urandom_range(2) * 25;
      wr_stall_percent = $urandom_range(2) * 20;
      est_gap_percent = $urandom_range(2) * 30;
      sts_stall_percent = $urandom_range(2) * 40;
      send_config($urandom_range(1, 4), 1'($urandom_range(1)), 1'($urandom_range(1)), 0, 7);
      random_traffic(5);
      if (with_resets) begin
        wait_beat(next_beat() - longint'($urandom_range(100, 500)));
        #($urandom_range(2000) / 1000.0);
        case ($urandom_range(2))
          0: reset_core();
          1: reset_fabric();
          default: reset_both();
        endcase
        // a tone number may repeat, so the optional expectations are settled before new traffic
        wait_idle();
      end else if ($urandom_range(3) == 0) begin
        wait_idle();
      end
    end
    wait_idle();
    stalls_off();
  endtask

  // run
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.5f ns", test, seed, period_ns);
    if (test == "reset_sweep") begin
      watchdog_ns = 400000.0;
    end

    // the clock periods need 1 ns units and 1 ps precision
    begin
      realtime start_time;
      start_time = $realtime;
      #0.25;
      if ($realtime - start_time < 0.2 || $realtime - start_time > 0.3) begin
        fail("the bench needs a 1ns/1ps timescale");
      end
    end
    #99.75;
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    model_reset();
    wait_cycles(20);
    check_enable = 1'b1;
    case (test)
      "workload": run_workload();
      "model": run_model();
      "warm": begin
        run_warm();
        run_xh();
      end
      "stall": run_stall();
      "config_change": run_config_change();
      "config_words": begin
        run_iterations();
        run_config_words();
      end
      "framing": run_framing();
      "core_reset": run_core_reset();
      "fab_reset": run_fab_reset();
      "reset_sweep": run_reset_sweep();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("%0d tones committed, %0d statuses, %0d store requests, %0d cycles", commit_cycles.size(),
             statuses_seen, store_requests, cycle);
    $display("commit words: warm_start%s, store_xh%s, iterations%s", values_seen(seen_warm, 2),
             values_seen(seen_xh, 2), values_seen(seen_iterations, 16));
    finish_run();
  end

  // watchdog
  initial begin
    #100.0;
    #(watchdog_ns - 100.0);
    foreach (parser_expect[i]) begin
      $display("outstanding parser status %h optional %0d", parser_expect[i].word, parser_expect[i].optional);
    end
    foreach (commit_expect[i]) begin
      $display("outstanding commit status %h optional %0d", commit_expect[i].word, commit_expect[i].optional);
    end
    fail($sformatf("watchdog: %0d beats queued, %0d tones and %0d statuses outstanding, parser state %0d",
                   stream_q.size(), required_tones(), required_statuses(), parse_state));
    finish_run();
  end

endmodule
