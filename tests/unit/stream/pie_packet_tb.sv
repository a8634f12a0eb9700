// Unit testbench of pie_packet: framing, statuses, configuration rules, back-pressure and resets against a model
`timescale 1ns / 1ps

module pie_packet_tb;
  import pie_pkg::*;

  localparam logic [WORD_W-1:0] ONES = '1;

  logic clk = 1'b0;
  logic fab_clk = 1'b0;

  always #0.444445 clk = ~clk;
  always #1.0 fab_clk = ~fab_clk;

  // resets, synchronized as in the top
  logic rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic core_at_core;
  logic core_at_fab;
  logic fab_at_core;
  logic fab_at_fab;
  logic stream_rst_n;
  logic fab_side_rst_n;

  pie_reset_sync u_core_at_core (.clk(clk), .raw_rst_n(rst_n), .sync_rst_n(core_at_core));
  pie_reset_sync u_core_at_fab (.clk(fab_clk), .raw_rst_n(rst_n), .sync_rst_n(core_at_fab));
  pie_reset_sync u_fab_at_core (.clk(clk), .raw_rst_n(fab_rst_n), .sync_rst_n(fab_at_core));
  pie_reset_sync u_fab_at_fab (.clk(fab_clk), .raw_rst_n(fab_rst_n), .sync_rst_n(fab_at_fab));

  assign stream_rst_n = core_at_core && fab_at_core;
  assign fab_side_rst_n = fab_at_fab && core_at_fab;

  logic                   est_valid = 1'b0;
  logic                   est_ready;
  logic [WORD_W-1:0]      est_data = '0;
  logic                   sts_valid;
  logic                   sts_ready = 1'b0;
  logic [STATUS_W-1:0]    sts_data;
  logic                   mat_valid;
  logic                   mat_ready = 1'b0;
  logic [WORD_W-1:0]      mat_data;
  logic [6:0]             mat_index;
  logic [TONE_W-1:0]      mat_tone;
  logic [ITERATION_W-1:0] mat_iterations;
  logic                   mat_warm;
  logic                   mat_xh;
  logic                   post_valid = 1'b0;
  logic                   post_ready;
  logic [STATUS_W-1:0]    post_data = '0;

  pie_packet dut (
    .clk(clk),
    .fab_clk(fab_clk),
    .stream_rst_n(stream_rst_n),
    .fab_side_rst_n(fab_side_rst_n),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .sts_data(sts_data),
    .mat_valid(mat_valid),
    .mat_ready(mat_ready),
    .mat_data(mat_data),
    .mat_index(mat_index),
    .mat_tone(mat_tone),
    .mat_iterations(mat_iterations),
    .mat_warm(mat_warm),
    .mat_xh(mat_xh),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_data(post_data)
  );

  int  errors = 0;
  bit  wrong_expectation = 1'b0;
  bit  show_status = 1'b0;

  // flops start at random until the first reset reaches them
  bit checking = 1'b0;

  initial begin
    wait (stream_rst_n === 1'b0 && fab_side_rst_n === 1'b0);
    repeat (2) @(negedge fab_clk);
    checking = 1'b1;
  end

  // handshake densities, percent
  int est_density = 100;
  int sts_density = 100;
  int mat_density = 100;

  // reference model of the parser, fed with the beats in the order est accepts them
  typedef enum {
    MODEL_HUNT,
    MODEL_CONFIG,
    MODEL_MATRIX,
    MODEL_SKIP
  } model_state_t;

  typedef struct packed {
    logic [WORD_W-1:0]      data;
    logic [6:0]             index;
    logic [TONE_W-1:0]      tone;
    logic [ITERATION_W-1:0] iterations;
    logic                   warm;
    logic                   xh;
  } mat_beat_t;

  model_state_t           model_state;
  int                     model_ones;
  int                     model_discard;
  int                     model_count;
  bit                     model_config_valid;
  logic [ITERATION_W-1:0] model_iterations;
  logic                   model_warm;
  logic                   model_xh;
  int                     model_first;
  int                     model_last;
  logic [TONE_W-1:0]      model_tone;
  logic [ITERATION_W-1:0] model_snap_iterations;
  logic                   model_snap_warm;
  logic                   model_snap_xh;

  logic [STATUS_W-1:0] expected_status [$];
  logic [STATUS_W-1:0] expected_post [$];
  mat_beat_t           expected_mat [$];

  function automatic void model_reset();
    model_state = MODEL_HUNT;
    model_ones = 0;
    model_discard = 0;
    model_count = 0;
    model_config_valid = 1'b0;
    expected_status.delete();
    expected_mat.delete();
  endfunction

  function automatic void model_beat(logic [WORD_W-1:0] beat);
    bit good;
    int tone;
    case (model_state)
      MODEL_HUNT: begin
        if (beat == ONES) begin
          if (model_ones < PREAMBLE_BEATS) begin
            model_ones++;
          end
        end else if (model_ones < PREAMBLE_BEATS) begin
          model_ones = 0;
          if (model_discard < 4095) begin
            model_discard++;
          end
        end else begin
          model_ones = 0;
          if (model_discard != 0) begin
            expected_status.push_back({STS_DISCARD, 16'h0, 12'(model_discard)});
            model_discard = 0;
          end
          good = (beat[63:48] == 16'ha5c3) && (beat[47:40] == 8'h01 || beat[47:40] == 8'h02) && (beat[39:12] == 0);
          tone = int'(beat[11:0]);
          if (!good) begin
            expected_status.push_back({STS_HEADER, 28'h0});
          end else if (beat[47:40] == 8'h02) begin
            model_state = MODEL_CONFIG;
          end else if (!model_config_valid) begin
            expected_status.push_back({STS_UNCONFIGURED, 16'h0, 12'(tone)});
            model_state = MODEL_SKIP;
            model_count = 0;
          end else if (tone < model_first || tone > model_last) begin
            expected_status.push_back({STS_RANGE, 16'h0, 12'(tone)});
            model_state = MODEL_SKIP;
            model_count = 0;
          end else begin
            model_state = MODEL_MATRIX;
            model_count = 0;
            model_tone = 12'(tone);
            model_snap_iterations = model_iterations;
            model_snap_warm = model_warm;
            model_snap_xh = model_xh;
          end
        end
      end
      MODEL_CONFIG: begin
        good = (beat[3:0] != 0) && (beat[15:6] == 0) && (beat[31:28] == 0) && (beat[63:44] == 0)
               && (beat[27:16] <= beat[43:32]);
        if (good) begin
          expected_status.push_back({STS_CONFIG_OK, 22'h0, beat[5:0]});
          model_config_valid = 1'b1;
          model_iterations = beat[3:0];
          model_warm = beat[4];
          model_xh = beat[5];
          model_first = int'(beat[27:16]);
          model_last = int'(beat[43:32]);
        end else begin
          expected_status.push_back({STS_CONFIG_BAD, 28'h0});
        end
        model_state = MODEL_HUNT;
      end
      MODEL_MATRIX: begin
        expected_mat.push_back({beat, 7'(model_count), model_tone, model_snap_iterations, model_snap_warm,
                                model_snap_xh});
        model_count++;
        if (model_count == MATRIX_BEATS) begin
          model_state = MODEL_HUNT;
        end
      end
      default: begin
        model_count++;
        if (model_count == MATRIX_BEATS) begin
          model_state = MODEL_HUNT;
        end
      end
    endcase
  endfunction

  // stream driver
  logic [WORD_W-1:0] stream [$];

  always @(posedge fab_clk) begin
    if (est_valid && est_ready) begin
      model_beat(est_data);
      void'(stream.pop_front());
    end
    if (!est_valid || est_ready) begin
      est_valid <= (stream.size() != 0) && ($urandom_range(99) < est_density);
      est_data <= (stream.size() != 0) ? stream[0] : ONES;
    end
  end

  // status sink
  int statuses_seen = 0;

  always @(posedge fab_clk) begin
    logic [STATUS_W-1:0] expected;
    if (checking && sts_valid && sts_ready) begin
      statuses_seen++;
      if (show_status) begin
        $display("status %h at %0t", sts_data, $realtime);
      end
      if (sts_data[31:28] == STS_COMMIT) begin
        if (expected_post.size() == 0) begin
          errors++;
          $display("ERROR %0t: unexpected post %h", $realtime, sts_data);
        end else begin
          expected = expected_post.pop_front();
          if (sts_data !== expected) begin
            errors++;
            $display("ERROR %0t: post %h, expected %h", $realtime, sts_data, expected);
          end
        end
      end else if (expected_status.size() == 0) begin
        errors++;
        $display("ERROR %0t: unexpected status %h", $realtime, sts_data);
      end else begin
        expected = expected_status.pop_front();
        if (wrong_expectation) begin
          expected[31:28] = expected[31:28] + 1'b1;
        end
        if (sts_data !== expected) begin
          errors++;
          $display("ERROR %0t: status %h, expected %h", $realtime, sts_data, expected);
        end
      end
    end
    sts_ready <= ($urandom_range(99) < sts_density);
  end

  // matrix sink, with the valid/ready rule
  int  beats_seen = 0;
  logic mat_valid_last = 1'b0;
  logic mat_ready_last = 1'b0;
  mat_beat_t mat_last;

  always @(posedge clk) begin
    mat_beat_t seen;
    mat_beat_t expected;
    seen = {mat_data, mat_index, mat_tone, mat_iterations, mat_warm, mat_xh};
    if (checking && stream_rst_n && mat_valid_last && !mat_ready_last && (!mat_valid || seen != mat_last)) begin
      errors++;
      $display("ERROR %0t: mat beat changed before it was taken", $realtime);
    end
    if (checking && mat_valid && mat_ready) begin
      beats_seen++;
      if (expected_mat.size() == 0) begin
        errors++;
        $display("ERROR %0t: unexpected mat beat index %0d", $realtime, mat_index);
      end else begin
        expected = expected_mat.pop_front();
        if (seen !== expected) begin
          errors++;
          $display("ERROR %0t: mat beat %h, expected %h", $realtime, seen, expected);
        end
      end
    end
    mat_valid_last <= mat_valid;
    mat_ready_last <= mat_ready;
    mat_last <= seen;
    mat_ready <= ($urandom_range(99) < mat_density);
  end

  // posted words from the coefficient port side
  logic [STATUS_W-1:0] post_queue [$];

  always @(posedge clk) begin
    if (post_valid && post_ready) begin
      void'(post_queue.pop_front());
      post_valid <= 1'b0;
    end else if (!post_valid && post_queue.size() != 0 && $urandom_range(3) == 0) begin
      post_valid <= 1'b1;
      post_data <= post_queue[0];
    end
  end

  function automatic void post(int tone);
    post_queue.push_back({STS_COMMIT, 16'h0, 12'(tone)});
    expected_post.push_back({STS_COMMIT, 16'h0, 12'(tone)});
  endfunction

  // reset checks: ports quiet while either side is in reset, after the synchronizer and register latency
  int stream_low_at_fab = 0;
  int stream_low_at_core = 0;

  always @(posedge fab_clk) begin
    stream_low_at_fab <= stream_rst_n ? 0 : stream_low_at_fab + 1;
    if (checking && (stream_low_at_fab > 3 || !fab_side_rst_n) && (est_ready || sts_valid)) begin
      errors++;
      $display("ERROR %0t: est_ready or sts_valid high in reset", $realtime);
    end
  end

  always @(posedge clk) begin
    stream_low_at_core <= stream_rst_n ? 0 : stream_low_at_core + 1;
    if (checking && ((stream_low_at_core > 0 && mat_valid) || (!stream_rst_n && post_ready))) begin
      errors++;
      $display("ERROR %0t: mat_valid or post_ready high in reset", $realtime);
    end
  end

  // stimulus
  function automatic logic [WORD_W-1:0] header(int kind, int tone);
    return {16'ha5c3, 8'(kind), 28'h0, 12'(tone)};
  endfunction

  function automatic logic [WORD_W-1:0] config_word(int iterations, bit warm, bit xh, int first, int last);
    return {20'h0, 12'(last), 4'h0, 12'(first), 10'h0, xh, warm, 4'(iterations)};
  endfunction

  function automatic logic [WORD_W-1:0] random_beat();
    logic [WORD_W-1:0] beat;
    beat = {$urandom, $urandom};
    if (beat == ONES) begin
      beat[0] = 1'b0;
    end
    return beat;
  endfunction

  function automatic void push_preamble(int count);
    repeat (count) stream.push_back(ONES);
  endfunction

  function automatic void push_garbage(int count);
    repeat (count) stream.push_back(random_beat());
  endfunction

  // payload with a few short runs of all-ones beats
  function automatic void push_payload();
    for (int beat = 0; beat < MATRIX_BEATS; beat++) begin
      stream.push_back((beat % 37 == 5 || beat % 37 == 6) ? ONES : random_beat());
    end
  endfunction

  function automatic void push_matrix(int tone, int preamble = PREAMBLE_BEATS);
    push_preamble(preamble);
    stream.push_back(header(1, tone));
    push_payload();
  endfunction

  function automatic void push_config(logic [WORD_W-1:0] word, int header_tone = 0);
    push_preamble(PREAMBLE_BEATS);
    stream.push_back(header(2, header_tone));
    stream.push_back(word);
  endfunction

  task automatic settle(string name);
    int waited;
    waited = 0;
    while ((stream.size() != 0 || post_queue.size() != 0 || expected_status.size() != 0
            || expected_post.size() != 0 || expected_mat.size() != 0) && waited < 200000) begin
      @(posedge fab_clk);
      waited++;
    end
    repeat (100) @(posedge fab_clk);
    if (expected_status.size() != 0 || expected_mat.size() != 0 || expected_post.size() != 0) begin
      errors++;
      $display("ERROR: %s: %0d statuses, %0d posts and %0d mat beats missing", name, expected_status.size(),
               expected_post.size(), expected_mat.size());
      expected_status.delete();
      expected_post.delete();
      expected_mat.delete();
    end
    $display("%-44s done, %0d errors so far", name, errors);
  endtask

  // a reset cuts the model: what was seen before must be a prefix, then a fresh model starts
  task automatic pulse_reset(bit core);
    if (core) begin
      rst_n = 1'b0;
    end else begin
      fab_rst_n = 1'b0;
    end
    wait (!stream_rst_n && !fab_side_rst_n);
    repeat (4) @(posedge fab_clk);
    model_reset();
    if (core) begin
      repeat (32) @(posedge clk);
      rst_n = 1'b1;
    end else begin
      repeat (16) @(posedge fab_clk);
      fab_rst_n = 1'b1;
    end
  endtask

  task automatic wait_accepted(int count);
    int target;
    target = stream.size() - count;
    while (stream.size() > target) begin
      @(posedge fab_clk);
    end
  endtask

  // watchdog
  initial begin
    #1000000;
    $display("FAIL: pie_packet, watchdog expired");
    $fatal(1, "pie_packet unit testbench hung");
  end

  initial begin
    wrong_expectation = $test$plusargs("wrong_expectation");
    show_status = $test$plusargs("show_status");
    model_reset();
    repeat (20) @(posedge fab_clk);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    wait (stream_rst_n && fab_side_rst_n);

    // before any configuration
    push_matrix(7);
    settle("unconfigured matrix after reset");

    // configuration accepted, then matrices in and out of range
    push_config(config_word(2, 1'b1, 1'b0, 5, 10), 123);
    push_matrix(7);
    push_matrix(5, 20);
    push_matrix(10, 10);
    push_matrix(4);
    push_matrix(11);
    push_matrix(4095);
    settle("configuration and tone range");

    // rejected configurations leave the old one in force
    push_config(config_word(0, 1'b0, 1'b1, 0, 100));
    push_config(config_word(3, 1'b0, 1'b1, 20, 19));
    push_config(config_word(3, 1'b0, 1'b1, 0, 100) | (64'h1 << 6));
    push_config(config_word(3, 1'b0, 1'b1, 0, 100) | (64'h1 << 15));
    push_config(config_word(3, 1'b0, 1'b1, 0, 100) | (64'h1 << 28));
    push_config(config_word(3, 1'b0, 1'b1, 0, 100) | (64'h1 << 31));
    push_config(config_word(3, 1'b0, 1'b1, 0, 100) | (64'h1 << 44));
    push_config(config_word(3, 1'b0, 1'b1, 0, 100) | (64'h1 << 63));
    push_matrix(6);
    push_matrix(20);
    push_config(config_word(15, 1'b0, 1'b1, 20, 20));
    push_matrix(20);
    push_matrix(21);
    push_config(config_word(1, 1'b1, 1'b1, 0, 4095));
    push_matrix(0);
    push_matrix(4095);
    settle("configuration rules");

    // framing faults
    push_preamble(8);
    stream.push_back(header(1, 3));
    push_payload();
    push_matrix(9);
    push_preamble(9);
    stream.push_back(header(1, 3) ^ (64'h1 << 50));
    push_payload();
    push_matrix(12);
    push_preamble(9);
    stream.push_back(header(3, 3));
    push_matrix(13);
    push_preamble(12);
    stream.push_back(header(0, 3));
    push_preamble(9);
    stream.push_back(header(255, 3));
    push_preamble(9);
    stream.push_back(header(1, 3) | (64'h1 << 12));
    push_preamble(9);
    stream.push_back(header(2, 3) | (64'h1 << 39));
    stream.push_back(config_word(1, 0, 0, 0, 1));
    push_matrix(14);
    push_preamble(5);
    push_garbage(3);
    push_preamble(4);
    push_garbage(1);
    push_matrix(15);
    push_garbage(2);
    push_preamble(9);
    stream.push_back(header(3, 3));
    push_matrix(16);
    settle("short preambles, bad headers, discards");

    // discard count saturates
    push_garbage(4200);
    push_matrix(17);
    settle("discard count saturation");

    // random handshakes with posts in between
    est_density = 60;
    sts_density = 50;
    mat_density = 40;
    for (int packet = 0; packet < 40; packet++) begin
      case ($urandom_range(5))
        0: push_config(config_word($urandom_range(15), $urandom_range(1), $urandom_range(1), $urandom_range(30),
                                   $urandom_range(30)));
        1: push_garbage($urandom_range(1, 20));
        default: push_matrix($urandom_range(40), $urandom_range(9, 14));
      endcase
      if ($urandom_range(2) == 0) begin
        post($urandom_range(4095));
      end
    end
    settle("random traffic and handshakes");

    // status back-pressure: the FIFO fills, the parser and est stall, nothing is lost
    est_density = 100;
    mat_density = 100;
    sts_density = 0;
    begin
      bit est_stalled;
      est_stalled = 1'b0;
      for (int packet = 0; packet < 30; packet++) begin
        push_preamble(9);
        stream.push_back(header(7, 0));
        push_matrix(1000 + packet);
        post(packet);
      end
      repeat (3000) begin
        @(posedge fab_clk);
        if (!est_ready && stream.size() != 0) begin
          est_stalled = 1'b1;
        end
      end
      if (!est_stalled || !dut.u_status_fifo.write_full || stream.size() == 0) begin
        errors++;
        $display("ERROR: status back-pressure did not stall the stream");
      end
      sts_density = 100;
    end
    settle("status back-pressure");

    // core reset in mid-matrix: the rest is discarded, the configuration is gone
    push_config(config_word(2, 1'b0, 1'b0, 0, 100));
    push_matrix(30);
    wait_accepted(70);
    pulse_reset(1'b1);
    push_matrix(31);
    push_config(config_word(2, 1'b0, 1'b0, 0, 100));
    push_matrix(32);
    settle("core reset in mid-matrix");

    // fabric reset in mid-matrix, with the status FIFO stalled
    sts_density = 0;
    push_matrix(33);
    push_matrix(200);
    wait_accepted(100);
    pulse_reset(1'b0);
    sts_density = 100;
    push_matrix(34);
    push_config(config_word(4, 1'b1, 1'b0, 30, 40));
    push_matrix(35);
    settle("fabric reset in mid-matrix");

    // reset in the preamble, then in the header
    push_config(config_word(4, 1'b1, 1'b0, 30, 40));
    push_matrix(36, 12);
    wait_accepted(11 + 6);
    pulse_reset(1'b0);
    push_config(config_word(4, 1'b1, 1'b0, 30, 40));
    push_matrix(37);
    settle("fabric reset in the preamble");
    push_matrix(38, 9);
    wait_accepted(10);
    pulse_reset(1'b1);
    push_config(config_word(4, 1'b1, 1'b0, 30, 40));
    push_matrix(39);
    settle("core reset at the header");

    $display("%0d statuses and %0d mat beats checked", statuses_seen, beats_seen);
    if (errors != 0) begin
      $display("FAIL: pie_packet, %0d errors", errors);
      $fatal(1, "pie_packet unit testbench failed");
    end
    $display("PASS: pie_packet");
    $finish;
  end

endmodule
