// Unit testbench of pie_coef_port: store and bank models, plain and X^H drains, reads, stalls and core resets
`timescale 1ns / 1ps

module pie_coef_port_tb;
  import pie_pkg::*;

  localparam int TONES = 8;

  logic clk = 1'b0;

  always #0.444445 clk = ~clk;

  logic                   rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   coef_req_valid;
  logic                   coef_req_ready = 1'b0;
  logic [1:0]             coef_req_op;
  logic [TONE_W-1:0]      coef_req_tone;
  logic                   coef_rd_valid = 1'b0;
  logic                   coef_rd_ready;
  logic [COEF_BEAT_W-1:0] coef_rd_data = '0;
  logic                   coef_wr_valid;
  logic                   coef_wr_ready = 1'b0;
  logic [COEF_BEAT_W-1:0] coef_wr_data;
  logic                   cmd_valid = 1'b0;
  logic                   cmd_ready;
  logic                   cmd_write = 1'b0;
  logic [TONE_W-1:0]      cmd_tone = '0;
  logic                   cmd_xh = 1'b0;
  logic [ITERATION_W-1:0] cmd_iterations = '0;
  logic                   cmd_warm = 1'b0;
  logic                   rd_word_valid;
  logic [6:0]             rd_word_index;
  logic [WORD_W-1:0]      rd_word_data;
  logic                   read_done;
  logic                   drain_read_valid;
  logic [6:0]             drain_read_index;
  logic [WORD_W-1:0]      drain_read_data = '0;
  logic                   drain_done;
  logic                   post_valid;
  logic                   post_ready = 1'b0;
  logic [STATUS_W-1:0]    post_data;

  pie_coef_port dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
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
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_write(cmd_write),
    .cmd_tone(cmd_tone),
    .cmd_xh(cmd_xh),
    .cmd_iterations(cmd_iterations),
    .cmd_warm(cmd_warm),
    .rd_word_valid(rd_word_valid),
    .rd_word_index(rd_word_index),
    .rd_word_data(rd_word_data),
    .read_done(read_done),
    .drain_read_valid(drain_read_valid),
    .drain_read_index(drain_read_index),
    .drain_read_data(drain_read_data),
    .drain_done(drain_done),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_data(post_data)
  );

  int errors = 0;
  bit wrong_expectation = 1'b0;

  // flops start at random until the first reset edge
  bit checking = 1'b0;

  initial begin
    repeat (2) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
  end

  // handshake densities, percent
  int req_density = 100;
  int rd_density = 100;
  int wr_density = 100;
  int post_density = 100;

  task automatic fail(string message);
    if (!checking) begin
      return;
    end
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  function automatic logic [31:0] conjugate(logic [31:0] entry);
    logic signed [15:0] imag;
    imag = entry[15:0];
    return {entry[31:16], (imag == -16'sd32768) ? 16'sd32767 : -imag};
  endfunction

  // result bank: read data three cycles after the request, garbage otherwise
  logic [WORD_W-1:0] bank [128];
  logic              fetch_valid [2];
  logic [6:0]        fetch_index [2];

  always @(posedge clk) begin
    fetch_valid[0] <= drain_read_valid;
    fetch_index[0] <= drain_read_index;
    fetch_valid[1] <= fetch_valid[0];
    fetch_index[1] <= fetch_index[0];
    drain_read_data <= fetch_valid[1] ? bank[fetch_index[1]] : {$urandom, $urandom};
  end

  function automatic logic [31:0] random_entry();
    logic [31:0] entry;
    entry = $urandom;
    case ($urandom_range(5))
      0: entry[15:0] = 16'h8000;
      1: entry[31:16] = 16'h8000;
      2: entry[15:0] = 16'h7fff;
      default: ;
    endcase
    return entry;
  endfunction

  function automatic void fill_bank();
    for (int word = 0; word < 128; word++) begin
      bank[word] = {random_entry(), random_entry()};
    end
  endfunction

  // X[row][column] from the bank
  function automatic logic [31:0] bank_entry(int row, int column);
    logic [WORD_W-1:0] word;
    word = bank[row * 8 + column / 2];
    return column[0] ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [COEF_BEAT_W-1:0] drain_beat(int beat, bit xh);
    logic [COEF_BEAT_W-1:0] value;
    int row;
    int quad;
    row = beat / 4;
    quad = beat % 4;
    for (int entry = 0; entry < 4; entry++) begin
      value[32 * entry +: 32] = xh ? conjugate(bank_entry(4 * quad + entry, row)) : bank_entry(row, 4 * quad + entry);
    end
    return value;
  endfunction

  // coefficient store
  logic [COEF_BEAT_W-1:0] store [TONES][64];
  logic [COEF_BEAT_W-1:0] expected_drain [64];
  logic [COEF_BEAT_W-1:0] written [64];
  bit                     read_open = 1'b0;
  int                     read_tone = 0;
  int                     read_beat = 0;
  bit                     write_open = 1'b0;
  int                     write_tone = 0;
  int                     write_count = 0;
  bit                     expect_abort = 1'b1;
  int                     commits = 0;
  int                     aborts = 0;
  int                     requests = 0;
  logic                   commit_seen = 1'b0;

  always @(posedge clk) begin
    bit abort_now;
    abort_now = 1'b0;
    commit_seen <= 1'b0;

    // requests
    if (coef_req_valid && coef_req_ready) begin
      requests++;
      if (expect_abort && coef_req_op != COEF_ABORT) begin
        fail($sformatf("first request after reset is %0d, not abort", coef_req_op));
      end
      expect_abort = 1'b0;
      case (coef_req_op)
        COEF_ABORT: begin
          abort_now = 1'b1;
          aborts++;
          read_open = 1'b0;
          write_open = 1'b0;
          if (coef_req_tone != 0) begin
            fail("abort with a nonzero tone");
          end
        end
        COEF_READ: begin
          if (read_open || write_open) begin
            fail("read request during an open transfer");
          end
          read_open = 1'b1;
          read_tone = int'(coef_req_tone);
          read_beat = 0;
        end
        COEF_WRITE: begin
          if (read_open || write_open) begin
            fail("write request during an open transfer");
          end
          write_open = 1'b1;
          write_tone = int'(coef_req_tone);
          write_count = 0;
        end
        default: begin
          if (read_open || !write_open) begin
            fail("commit without an open write");
          end else if (write_count != 64) begin
            fail($sformatf("short write of %0d beats committed", write_count));
          end else if (int'(coef_req_tone) != write_tone) begin
            fail("commit of another tone");
          end else begin
            for (int beat = 0; beat < 64; beat++) begin
              if (written[beat] !== expected_drain[beat]) begin
                fail($sformatf("committed beat %0d is %h, expected %h", beat, written[beat], expected_drain[beat]));
              end
              store[write_tone][beat] = written[beat];
            end
          end
          write_open = 1'b0;
          commits++;
          commit_seen <= 1'b1;
        end
      endcase
    end
    coef_req_ready <= ($urandom_range(99) < req_density);

    // write beats
    if (coef_wr_valid && coef_wr_ready) begin
      if (!write_open) begin
        fail("write beat without an open write");
      end else if (write_count >= 64) begin
        fail("write beat beyond 64");
      end else begin
        written[write_count] = coef_wr_data;
        write_count++;
      end
    end
    coef_wr_ready <= ($urandom_range(99) < wr_density);

    // read beats, withdrawn once an abort is accepted
    if (coef_rd_ready && expect_abort) begin
      fail("coef_rd_ready high before the abort after reset");
    end
    if (coef_rd_ready && !read_open && !(coef_rd_valid && read_beat == 64)) begin
      if (!abort_now) begin
        fail("coef_rd_ready high with no read open");
      end
    end
    if (coef_rd_valid && coef_rd_ready && !abort_now) begin
      read_beat++;
      if (read_beat == 64) begin
        read_open = 1'b0;
      end
    end
    if (abort_now || !read_open) begin
      coef_rd_valid <= 1'b0;
    end else if (!coef_rd_valid || coef_rd_ready) begin
      coef_rd_valid <= ($urandom_range(99) < rd_density);
      coef_rd_data <= store[read_tone][read_beat];
    end
  end

  // port output rules: stable until taken, quiet in reset
  logic                   last_rst_n = 1'b0;
  logic                   last_req_valid = 1'b0;
  logic                   last_req_ready = 1'b0;
  logic [13:0]            last_request = '0;
  logic                   last_wr_valid = 1'b0;
  logic                   last_wr_ready = 1'b0;
  logic [COEF_BEAT_W-1:0] last_wr_data = '0;

  always @(posedge clk) begin
    if (last_rst_n && rst_n) begin
      if (last_req_valid && !last_req_ready && (!coef_req_valid || {coef_req_op, coef_req_tone} != last_request)) begin
        fail("request changed before it was taken");
      end
      if (last_wr_valid && !last_wr_ready && (!coef_wr_valid || coef_wr_data != last_wr_data)) begin
        fail("write beat changed before it was taken");
      end
    end
    if (!last_rst_n && !rst_n && (coef_req_valid || coef_wr_valid || coef_rd_ready || post_valid)) begin
      fail("port active in reset");
    end
    last_rst_n <= rst_n;
    last_req_valid <= coef_req_valid;
    last_req_ready <= coef_req_ready;
    last_request <= {coef_req_op, coef_req_tone};
    last_wr_valid <= coef_wr_valid;
    last_wr_ready <= coef_wr_ready;
    last_wr_data <= coef_wr_data;
  end

  // sequencer side: read words, done pulses and posts
  int  words_seen = 0;
  int  read_dones = 0;
  int  drain_dones = 0;
  int  posts = 0;
  int  active_tone = 0;
  bit  active_xh = 1'b0;
  bit  active_warm = 1'b0;
  int  active_iterations = 0;
  logic [STATUS_W-1:0] expected_post;

  always @(posedge clk) begin
    logic [WORD_W-1:0] expected;
    if (rd_word_valid) begin
      expected = store[active_tone][rd_word_index / 2][64 * (rd_word_index % 2) +: 64];
      if (wrong_expectation) begin
        expected = ~expected;
      end
      if (int'(rd_word_index) != words_seen) begin
        fail($sformatf("read word index %0d, expected %0d", rd_word_index, words_seen));
      end
      if (rd_word_data !== expected) begin
        fail($sformatf("read word %0d is %h, expected %h", rd_word_index, rd_word_data, expected));
      end
      words_seen++;
    end
    if (read_done) begin
      if (words_seen != 128 || rd_word_valid) begin
        fail($sformatf("read_done after %0d words", words_seen));
      end
      read_dones++;
    end
    if (drain_done) begin
      if (!commit_seen) begin
        fail("drain_done not in the cycle after the commit was accepted");
      end
      drain_dones++;
    end
    if (post_valid && post_ready) begin
      expected_post = {STS_COMMIT, 10'h0, active_xh, active_warm, 4'(active_iterations), 12'(active_tone)};
      if (post_data !== expected_post || drain_dones != posts + 1) begin
        fail($sformatf("post %h, expected %h after drain_done", post_data, expected_post));
      end
      posts++;
    end
    post_ready <= ($urandom_range(99) < post_density);
  end

  // commands
  int last_command_cycles = 0;

  task automatic command(bit write, int tone, bit xh);
    int cycles;
    int dones;
    cycles = 0;
    active_tone = tone;
    active_xh = xh;
    active_warm = 1'($urandom_range(1));
    active_iterations = $urandom_range(1, 15);
    words_seen = 0;
    if (write) begin
      fill_bank();
      for (int beat = 0; beat < 64; beat++) begin
        expected_drain[beat] = drain_beat(beat, xh);
      end
    end
    dones = write ? posts : read_dones;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_write = write;
    cmd_tone = 12'(tone);
    cmd_xh = xh;
    cmd_iterations = 4'(active_iterations);
    cmd_warm = active_warm;
    @(posedge clk);
    while (!cmd_ready) begin
      @(posedge clk);
    end
    // the command is taken at acceptance, so its fields may change during the transfer
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_tone = 12'($urandom);
    cmd_xh = 1'($urandom);
    cmd_iterations = 4'($urandom);
    cmd_warm = 1'($urandom);
    while ((write ? posts : read_dones) == dones && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 20000) begin
      fail($sformatf("command write %0d tone %0d xh %0d did not finish", write, tone, xh));
    end
    last_command_cycles = cycles;
  endtask

  // drain speed with the store never stalling
  int first_read_cycle;
  int last_beat_cycle;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (drain_read_valid && dut.issue_count_q == 0) begin
      first_read_cycle = cycle;
    end
    if (coef_wr_valid && coef_wr_ready) begin
      last_beat_cycle = cycle;
    end
  end

  task automatic measure(bit xh, int limit);
    req_density = 100;
    wr_density = 100;
    post_density = 100;
    command(1'b1, 1, xh);
    $display("%s drain: %0d cycles from the first bank read to the last beat", xh ? "X^H" : "plain",
             last_beat_cycle - first_read_cycle);
    if (last_beat_cycle - first_read_cycle > limit) begin
      fail($sformatf("drain took %0d cycles, limit %0d", last_beat_cycle - first_read_cycle, limit));
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    expect_abort = 1'b1;
    repeat (32) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // reset once the transfer has moved the given number of beats
  task automatic reset_during(bit write, int tone, bit xh, int beats);
    int moved;
    fork
      command(write, tone, xh);
    join_none
    moved = 0;
    while (moved < beats) begin
      @(posedge clk);
      if (write ? (coef_wr_valid && coef_wr_ready) : (coef_rd_valid && coef_rd_ready)) begin
        moved++;
      end
    end
    disable fork;
    core_reset();
  endtask

  task automatic wait_abort();
    int cycles;
    cycles = 0;
    while ((expect_abort || !cmd_ready) && cycles < 1000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 1000) begin
      fail("no abort after reset");
    end
  endtask

  // watchdog
  initial begin
    #200000;
    $display("FAIL: pie_coef_port, watchdog expired");
    $fatal(1, "pie_coef_port unit testbench hung");
  end

  initial begin
    wrong_expectation = $test$plusargs("wrong_expectation");
    for (int tone = 0; tone < TONES; tone++) begin
      for (int beat = 0; beat < 64; beat++) begin
        store[tone][beat] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
    fill_bank();
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_abort();

    // speed with no stalls
    measure(1'b0, 2 * 64 + 12);
    measure(1'b1, 4 * 64 + 12);
    command(1'b0, 1, 1'b0);

    // random stalls on every channel
    for (int round = 0; round < 40; round++) begin
      req_density = $urandom_range(10, 100);
      rd_density = $urandom_range(10, 100);
      wr_density = $urandom_range(10, 100);
      post_density = $urandom_range(10, 100);
      command($urandom_range(1), $urandom_range(TONES - 1), $urandom_range(1));
    end
    $display("random stalls: %0d commits, %0d reads done", commits, read_dones);

    // core reset in mid-read and mid-write: abort first, nothing short committed
    for (int round = 0; round < 12; round++) begin
      logic [COEF_BEAT_W-1:0] previous [64];
      int tone;
      int commits_before;
      tone = $urandom_range(TONES - 1);
      req_density = $urandom_range(30, 100);
      rd_density = $urandom_range(30, 100);
      wr_density = $urandom_range(30, 100);
      previous = store[tone];
      commits_before = commits;
      reset_during(round % 2 == 0, tone, $urandom_range(1), (round < 4) ? round : $urandom_range(1, 63));
      wait_abort();
      if (commits != commits_before || store[tone] != previous) begin
        fail("the cut transfer changed the store");
      end
      command(1'b0, tone, 1'b0);
      command(1'b1, tone, $urandom_range(1));
      command(1'b0, tone, 1'b0);
    end

    // reset with all 64 beats written and the commit held off
    req_density = 100;
    wr_density = 100;
    fork
      command(1'b1, 2, 1'b0);
    join_none
    wait (dut.state_q == dut.COMMIT_WAIT);
    req_density = 0;
    repeat (20) @(posedge clk);
    disable fork;
    core_reset();
    req_density = 100;
    wait_abort();
    command(1'b0, 2, 1'b0);

    $display("%0d requests, %0d commits, %0d aborts, %0d reads done, %0d posts", requests, commits, aborts,
             read_dones, posts);
    if (errors != 0) begin
      $display("FAIL: pie_coef_port, %0d errors", errors);
      $fatal(1, "pie_coef_port unit testbench failed");
    end
    $display("PASS: pie_coef_port");
    $finish;
  end

endmodule
