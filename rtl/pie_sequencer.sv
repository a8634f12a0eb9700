// Tone sequencer: bank sets, warm-start reads, drains and the bank request multiplexer
//
// Tones are taken in stream order and use the two bank sets alternately, with each set's roles rotated so that its
// undrained result bank becomes the new tone's GX bank. A tone starts once its G and X0 are in the set, its columns
// are in the tiles, the array is free and the set's previous result has been committed, and the drains and
// warm-start reads go to the coefficient port one at a time, drains first. A warm tone whose latest earlier tone of
// the same index is still in the engine takes that result as X0 instead of reading the store: from the last
// product's result writes, which also load the tiles' columns, or by a copy from the undrained result bank. Every
// bank request is steered here onto its bank, and the schedule keeps each bank to one requester a cycle.
module pie_sequencer
  import pie_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic stream_rst_n,
  input  logic scan_en,

  // matrices from the stream
  input  logic                   mat_valid,
  output logic                   mat_ready,
  input  logic [WORD_W-1:0]      mat_data,
  input  logic [6:0]             mat_index,
  input  logic [TONE_W-1:0]      mat_tone,
  input  logic [ITERATION_W-1:0] mat_iterations,
  input  logic                   mat_warm,
  input  logic                   mat_xh,

  // coefficient port
  output logic              cmd_valid,
  input  logic              cmd_ready,
  output logic              cmd_write,
  output logic [TONE_W-1:0] cmd_tone,
  output logic              cmd_xh,
  output logic [ITERATION_W-1:0] cmd_iterations,
  output logic              cmd_warm,
  input  logic              rd_word_valid,
  input  logic [6:0]        rd_word_index,
  input  logic [WORD_W-1:0] rd_word_data,
  input  logic              read_done,
  input  logic              drain_read_valid,
  input  logic [6:0]        drain_read_index,
  input  logic              drain_done,

  // banks
  output logic                   bank_valid [BANKS],
  output logic                   bank_write [BANKS],
  output logic [BANK_ADDR_W-1:0] bank_address [BANKS],
  output logic [WORD_W-1:0]      bank_data [BANKS],

  // shuffle
  input  logic [WORD_W-1:0] result_word,
  input  logic [WORD_W-1:0] col_data,
  output logic [2:0]        result_pair,
  output logic [2:0]        broadcast_select,
  output logic [2:0]        column_select,
  output logic [2:0]        drain_select,
  output logic              column_forward,
  output logic [WORD_W-1:0] forward_word,

  // tiles
  output logic       ctl_valid,
  output logic [3:0] ctl_k,
  output logic [3:0] ctl_row,
  output logic       ctl_half,
  output logic       ctl_conj,
  output logic       ctl_swap,
  output logic       ctl_capture,
  output logic       ctl_transform,
  output logic       ctl_pass,
  output logic       col_valid,
  output logic [3:0] col_row,
  output logic [2:0] col_pair,
  output logic       col_transposed
);

  localparam logic [1:0] ROLE_X = 2'd1;
  localparam logic [1:0] ROLE_GX = 2'd2;
  localparam logic [1:0] ROLE_XN = 2'd3;

  // A result read back from an X^H store has been conjugated twice, and each conjugation saturates, so an
  // imaginary part of -4 returns as -4 + 2^-13.
  function automatic logic [WORD_W-1:0] conjugate_twice(logic [WORD_W-1:0] word);
    logic [WORD_W-1:0] result;
    result = word;
    for (int entry = 0; entry < 2; entry++) begin
      if (word[32 * entry +: ENTRY_W] == ENTRY_MIN) begin
        result[32 * entry +: ENTRY_W] = ENTRY_MIN + 1'b1;
      end
    end
    return result;
  endfunction

  // tone in each set, from its first beat until its last result word is written
  logic                   tone_valid [2];
  logic                   tone_loaded [2];
  logic                   tone_ready [2];
  logic                   tone_started [2];
  logic                   tone_passed [2];
  logic [TONE_W-1:0]      tone_index [2];
  logic [ITERATION_W-1:0] tone_iterations [2];
  logic                   tone_warm [2];
  logic                   tone_xh [2];
  logic                   tone_transposed [2];
  logic                   tone_forward [2];
  logic [1:0]             tone_base [2];
  logic [1:0]             tone_order [2];

  // result of each set, from its last write until its commit
  logic              result_pending [2];
  logic [TONE_W-1:0] result_tone [2];
  logic              result_xh [2];
  logic [ITERATION_W-1:0] result_iterations [2];
  logic              result_warm [2];
  logic [1:0]        result_role_bank [2];

  // stream order pointers
  logic       load_set;
  logic       read_set;
  logic       start_set;
  logic       drain_set;
  logic [1:0] load_order;

  // loader
  logic              load_start;
  logic              load_drop;
  logic              load_done;
  logic              loader_write;
  logic [6:0]        loader_index;
  logic [WORD_W-1:0] loader_g_data;
  logic [WORD_W-1:0] loader_x_data;

  pie_loader u_loader (
    .clk(clk),
    .rst_n(rst_n),
    .stream_rst_n(stream_rst_n),
    .mat_valid(mat_valid),
    .mat_ready(mat_ready),
    .mat_data(mat_data),
    .mat_index(mat_index),
    .set_free(!tone_valid[load_set]),
    .load_start(load_start),
    .load_drop(load_drop),
    .load_done(load_done),
    .write_valid(loader_write),
    .write_index(loader_index),
    .write_g_data(loader_g_data),
    .write_x_data(loader_x_data)
  );

  // schedule
  logic       start;
  logic       array_free;
  logic       last_product;
  logic       column_start;
  logic       column_busy;
  logic       column_done;
  logic       columns_loaded;
  logic       copy_start;
  logic [2:0] copy_bank;
  logic       column_hold;
  logic       copy_valid;
  logic [6:0] copy_index;
  logic       copy_last;
  logic       result_final;
  logic       broadcast_valid;
  logic [2:0] broadcast_bank;
  logic [6:0] broadcast_index;
  logic       column_valid;
  logic [2:0] column_bank;
  logic [6:0] column_index;
  logic       result_valid;
  logic [2:0] result_bank;
  logic [6:0] result_index;
  logic       tone_finished;
  logic       finished_set;
  logic       schedule_col_valid;
  logic [3:0] schedule_col_row;
  logic [2:0] schedule_col_pair;
  logic       schedule_col_transposed;

  pie_schedule u_schedule (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .start_set(start_set),
    .start_base(tone_base[start_set]),
    .start_iterations(tone_iterations[start_set]),
    .start_transposed(tone_transposed[start_set]),
    .array_free(array_free),
    .last_product(last_product),
    .column_start(column_start),
    .column_set(start_set),
    .column_base(tone_base[start_set]),
    .column_transposed(tone_transposed[start_set]),
    .copy_start(copy_start),
    .copy_bank(copy_bank),
    .column_hold(column_hold),
    .column_busy(column_busy),
    .column_done(column_done),
    .copy_valid(copy_valid),
    .copy_index(copy_index),
    .copy_last(copy_last),
    .broadcast_valid(broadcast_valid),
    .broadcast_bank(broadcast_bank),
    .broadcast_index(broadcast_index),
    .column_valid(column_valid),
    .column_bank(column_bank),
    .column_index(column_index),
    .result_valid(result_valid),
    .result_bank(result_bank),
    .result_index(result_index),
    .result_pair(result_pair),
    .result_final(result_final),
    .tone_finished(tone_finished),
    .finished_set(finished_set),
    .broadcast_select(broadcast_select),
    .column_select(column_select),
    .ctl_valid(ctl_valid),
    .ctl_k(ctl_k),
    .ctl_row(ctl_row),
    .ctl_half(ctl_half),
    .ctl_conj(ctl_conj),
    .ctl_swap(ctl_swap),
    .ctl_capture(ctl_capture),
    .ctl_transform(ctl_transform),
    .ctl_pass(ctl_pass),
    .col_valid(schedule_col_valid),
    .col_row(schedule_col_row),
    .col_pair(schedule_col_pair),
    .col_transposed(schedule_col_transposed)
  );

  // start rule, columns first; the last product of the tone before captures nothing, so columns may load beside it
  logic start_ready;

  assign start_ready = tone_valid[start_set] && tone_loaded[start_set] && tone_ready[start_set]
                    && !tone_started[start_set];
  assign column_start = start_ready && !columns_loaded && !column_busy && (array_free || last_product);
  assign start = start_ready && columns_loaded && array_free && !result_pending[start_set] && !copy_busy;

  // Forwarded columns can arrive before their tone is loaded, so a drop of that tone clears them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      columns_loaded <= 1'b0;
    end else if (start || (load_drop && (load_set == start_set))) begin
      columns_loaded <= 1'b0;
    end else if (column_done || forward_done) begin
      columns_loaded <= 1'b1;
    end
  end

  // X0 from the running tone: its last product's result words also go to the X bank of the tone in the other set
  // and, a cycle later, into the tiles as that tone's columns. The tone is claimed at the first word.
  logic              forward_on;
  logic              forward_claim;
  logic              forward_take;
  logic              forward_drop;
  logic              forward_valid_q;
  logic              forward_last_q;
  logic              forward_set_q;
  logic [6:0]        forward_index_q;
  logic [WORD_W-1:0] forward_word_q;
  logic              forward_done;
  logic              target_set;

  assign target_set = !finished_set;
  assign forward_claim = result_valid && result_final && (result_index == 7'd0)
                      && tone_valid[target_set] && tone_warm[target_set]
                      && (tone_index[target_set] == tone_index[finished_set]);
  assign forward_drop = load_drop && (load_set == target_set);
  assign forward_take = result_valid && result_final && (forward_claim || forward_on) && !forward_drop;
  assign forward_done = forward_valid_q && forward_last_q && !(load_drop && (load_set == forward_set_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_on <= 1'b0;
      forward_valid_q <= 1'b0;
      forward_last_q <= 1'b0;
    end else begin
      forward_valid_q <= forward_take;
      forward_last_q <= forward_take && tone_finished;
      if (tone_finished || forward_drop) begin
        forward_on <= 1'b0;
      end else if (forward_claim) begin
        forward_on <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward_take) begin
      forward_set_q <= target_set;
      forward_index_q <= result_index;
      forward_word_q <= tone_xh[finished_set] ? conjugate_twice(result_word) : result_word;
    end
  end

  assign column_forward = forward_valid_q;
  assign forward_word = forward_word_q;
  assign col_valid = schedule_col_valid || forward_valid_q;
  assign col_row = forward_valid_q ? forward_index_q[6:3] : schedule_col_row;
  assign col_pair = forward_valid_q ? forward_index_q[2:0] : schedule_col_pair;
  assign col_transposed = forward_valid_q ? tone_transposed[forward_set_q] : schedule_col_transposed;

  // X0 from an undrained result: the column engine copies the result bank into the tone's X bank, skipping the
  // cycles in which the drain reads the same bank, and the tone's columns are then loaded as for a store read.
  logic              copy_busy;
  logic              copy_set_q;
  logic              copy_fix_q;
  logic [2:0]        copy_bank_q;
  logic              copy_write_q;
  logic              copy_write_last_q;
  logic [6:0]        copy_index_q;
  logic [WORD_W-1:0] copy_word_q;
  logic              copy_done;

  assign copy_done = copy_write_q && copy_write_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_busy <= 1'b0;
      copy_write_q <= 1'b0;
      copy_write_last_q <= 1'b0;
    end else begin
      copy_write_q <= copy_valid;
      copy_write_last_q <= copy_valid && copy_last;
      if (copy_start) begin
        copy_busy <= 1'b1;
      end else if (copy_done) begin
        copy_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_valid) begin
      copy_index_q <= copy_index;
      copy_word_q <= copy_fix_q ? conjugate_twice(col_data) : col_data;
    end
  end

  assign column_hold = drain_read_valid && (drain_bank == copy_bank_q);

  // coefficient port commands, one transfer at a time, drains first
  logic transfer_busy;
  logic read_active_set;
  logic drain_due;
  logic warm_waiting;
  logic read_due;
  logic read_skip;
  logic copy_due;
  logic command_accept;

  // Source of a warm tone's X0, latest first: the older tone in the other set, then the undrained results. With an
  // older tone in the other set, that set's result is the tone before it, so this set's result comes first.
  logic other_set;
  logic other_older;
  logic older_in_other;
  logic same_in_other;
  logic result_here;
  logic result_there;
  logic copy_here;
  logic copy_there;
  logic engine_wait;

  assign other_set = !read_set;
  assign other_older = (tone_order[other_set] == 2'(tone_order[read_set] - 2'd1));
  assign older_in_other = tone_valid[other_set] && tone_loaded[other_set] && other_older;
  assign same_in_other = older_in_other && (tone_index[other_set] == tone_index[read_set]);
  assign result_here = result_pending[read_set] && (result_tone[read_set] == tone_index[read_set]);
  assign result_there = result_pending[other_set] && (result_tone[other_set] == tone_index[read_set]);
  assign copy_here = result_here && (older_in_other || !result_there);
  assign copy_there = result_there && !(older_in_other && result_here);
  assign engine_wait = same_in_other || tone_forward[read_set];

  assign drain_due = result_pending[drain_set];
  assign warm_waiting = tone_valid[read_set] && tone_loaded[read_set] && !tone_passed[read_set]
                     && !tone_ready[read_set];
  assign read_due = warm_waiting && !engine_wait && !copy_here && !copy_there;
  assign copy_due = warm_waiting && !engine_wait && (copy_here || copy_there);
  assign copy_start = copy_due && !copy_busy && !column_busy && !column_start;
  assign copy_bank = copy_there ? {other_set, result_role_bank[other_set]} : {read_set, result_role_bank[read_set]};
  assign read_skip = tone_valid[read_set] && tone_loaded[read_set] && !tone_passed[read_set] && tone_ready[read_set];
  assign cmd_valid = !transfer_busy && (drain_due || read_due);
  assign cmd_write = drain_due;
  assign cmd_tone = drain_due ? result_tone[drain_set] : tone_index[read_set];
  assign cmd_xh = drain_due ? result_xh[drain_set] : tone_xh[read_set];
  assign cmd_iterations = result_iterations[drain_set];
  assign cmd_warm = result_warm[drain_set];
  assign command_accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_busy <= 1'b0;
    end else if (command_accept) begin
      transfer_busy <= 1'b1;
    end else if (drain_done || read_done) begin
      transfer_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_accept && !drain_due) begin
      read_active_set <= read_set;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_set_q <= read_set;
      copy_fix_q <= copy_there ? result_xh[other_set] : result_xh[read_set];
      copy_bank_q <= copy_bank;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_set <= 1'b0;
      read_set <= 1'b0;
      start_set <= 1'b0;
      drain_set <= 1'b0;
      load_order <= 2'd0;
    end else begin
      if (load_done) begin
        load_set <= !load_set;
        load_order <= load_order + 2'd1;
      end
      if (read_skip || copy_start || (command_accept && !drain_due)) begin
        read_set <= !read_set;
      end
      if (start) begin
        start_set <= !start_set;
      end
      if (drain_done) begin
        drain_set <= !drain_set;
      end
    end
  end

  // per set state
  for (genvar set = 0; set < 2; set++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tone_valid[set] <= 1'b0;
        tone_loaded[set] <= 1'b0;
        tone_ready[set] <= 1'b0;
        tone_started[set] <= 1'b0;
        tone_passed[set] <= 1'b0;
        result_pending[set] <= 1'b0;
        result_role_bank[set] <= ROLE_GX;
        tone_base[set] <= 2'd0;
        tone_forward[set] <= 1'b0;
      end else begin
        if (load_start && (load_set == 1'(set))) begin
          tone_valid[set] <= 1'b1;
          tone_loaded[set] <= 1'b0;
          tone_ready[set] <= 1'b0;
          tone_started[set] <= 1'b0;
          tone_passed[set] <= 1'b0;
          tone_forward[set] <= 1'b0;
          tone_base[set] <= result_role_bank[set] - ROLE_GX;
        end
        if (load_drop && (load_set == 1'(set))) begin
          tone_valid[set] <= 1'b0;
        end
        if (load_done && (load_set == 1'(set))) begin
          tone_loaded[set] <= 1'b1;
          if (!tone_warm[set]) begin
            tone_ready[set] <= 1'b1;
          end
        end
        if (read_done && (read_active_set == 1'(set)) && transfer_busy) begin
          tone_ready[set] <= 1'b1;
        end
        if (forward_claim && (target_set == 1'(set))) begin
          tone_forward[set] <= 1'b1;
        end
        if ((forward_done && (forward_set_q == 1'(set))) || (copy_done && (copy_set_q == 1'(set)))) begin
          tone_ready[set] <= 1'b1;
        end
        if ((read_skip || copy_start || (command_accept && !drain_due)) && (read_set == 1'(set))) begin
          tone_passed[set] <= 1'b1;
        end
        if (start && (start_set == 1'(set))) begin
          tone_started[set] <= 1'b1;
        end
        if (tone_finished && (finished_set == 1'(set))) begin
          tone_valid[set] <= 1'b0;
          result_pending[set] <= 1'b1;
          result_role_bank[set] <= tone_base[set] + (tone_iterations[set][0] ? ROLE_XN : ROLE_X);
        end
        if (drain_done && (drain_set == 1'(set))) begin
          result_pending[set] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load_start && (load_set == 1'(set))) begin
        tone_index[set] <= mat_tone;
        tone_iterations[set] <= mat_iterations;
        tone_warm[set] <= mat_warm;
        tone_xh[set] <= mat_xh;
        tone_transposed[set] <= mat_warm && mat_xh;
      end

      // an engine result is the stored matrix of its own format, taken in this tone's format
      if (forward_claim && (target_set == 1'(set))) begin
        tone_transposed[set] <= tone_xh[finished_set] ^ tone_xh[set];
      end
      if (copy_start && (read_set == 1'(set))) begin
        tone_transposed[set] <= (copy_there ? result_xh[other_set] : result_xh[read_set]) ^ tone_xh[set];
      end
      if (load_done && (load_set == 1'(set))) begin
        tone_order[set] <= load_order;
      end
      if (tone_finished && (finished_set == 1'(set))) begin
        result_tone[set] <= tone_index[set];
        result_xh[set] <= tone_xh[set];
      end
    end

    // configuration of the result, for its commit status
    logic result_clk;

    pie_clock_gate u_result_gate (
      .clk(clk),
      .enable(tone_finished && (finished_set == 1'(set))),
      .scan_en(scan_en),
      .gated_clk(result_clk)
    );

    logic [ITERATION_W-1:0] iterations_q;
    logic                   warm_q;

    always_ff @(posedge result_clk) begin
      iterations_q <= tone_iterations[set];
      warm_q <= tone_warm[set];
    end

    assign result_iterations[set] = iterations_q;
    assign result_warm[set] = warm_q;
  end

  // bank requests
  logic [2:0] load_g_bank;
  logic [2:0] load_x_bank;
  logic [2:0] read_x_bank;
  logic [2:0] drain_bank;
  logic [2:0] forward_bank;
  logic [2:0] copy_target_bank;

  assign load_g_bank = {load_set, tone_base[load_set]};
  assign load_x_bank = {load_set, 2'(tone_base[load_set] + ROLE_X)};
  assign read_x_bank = {read_active_set, 2'(tone_base[read_active_set] + ROLE_X)};
  assign drain_bank = {drain_set, result_role_bank[drain_set]};
  assign drain_select = drain_bank;
  assign forward_bank = {forward_set_q, 2'(tone_base[forward_set_q] + ROLE_X)};
  assign copy_target_bank = {copy_set_q, 2'(tone_base[copy_set_q] + ROLE_X)};

  localparam int REQUEST_BROADCAST = 0;
  localparam int REQUEST_COLUMN = 1;
  localparam int REQUEST_RESULT = 2;
  localparam int REQUEST_LOAD_G = 3;
  localparam int REQUEST_LOAD_X = 4;
  localparam int REQUEST_WARM = 5;
  localparam int REQUEST_DRAIN = 6;
  localparam int REQUEST_FORWARD = 7;
  localparam int REQUEST_COPY = 8;
  localparam int REQUESTS = 9;

  logic              request_valid [REQUESTS];
  logic [2:0]        request_bank [REQUESTS];
  logic              request_write [REQUESTS];
  logic [6:0]        request_index [REQUESTS];
  logic [WORD_W-1:0] request_data [REQUESTS];

  always_comb begin
    request_valid[REQUEST_BROADCAST] = broadcast_valid;
    request_bank[REQUEST_BROADCAST] = broadcast_bank;
    request_write[REQUEST_BROADCAST] = 1'b0;
    request_index[REQUEST_BROADCAST] = broadcast_index;
    request_data[REQUEST_BROADCAST] = '0;

    request_valid[REQUEST_COLUMN] = column_valid;
    request_bank[REQUEST_COLUMN] = column_bank;
    request_write[REQUEST_COLUMN] = 1'b0;
    request_index[REQUEST_COLUMN] = column_index;
    request_data[REQUEST_COLUMN] = '0;

    request_valid[REQUEST_RESULT] = result_valid;
    request_bank[REQUEST_RESULT] = result_bank;
    request_write[REQUEST_RESULT] = 1'b1;
    request_index[REQUEST_RESULT] = result_index;
    request_data[REQUEST_RESULT] = result_word;

    request_valid[REQUEST_LOAD_G] = loader_write;
    request_bank[REQUEST_LOAD_G] = load_g_bank;
    request_write[REQUEST_LOAD_G] = 1'b1;
    request_index[REQUEST_LOAD_G] = loader_index;
    request_data[REQUEST_LOAD_G] = loader_g_data;

    request_valid[REQUEST_LOAD_X] = loader_write && !tone_warm[load_set];
    request_bank[REQUEST_LOAD_X] = load_x_bank;
    request_write[REQUEST_LOAD_X] = 1'b1;
    request_index[REQUEST_LOAD_X] = loader_index;
    request_data[REQUEST_LOAD_X] = loader_x_data;

    request_valid[REQUEST_WARM] = rd_word_valid;
    request_bank[REQUEST_WARM] = read_x_bank;
    request_write[REQUEST_WARM] = 1'b1;
    request_index[REQUEST_WARM] = rd_word_index;
    request_data[REQUEST_WARM] = rd_word_data;

    request_valid[REQUEST_DRAIN] = drain_read_valid;
    request_bank[REQUEST_DRAIN] = drain_bank;
    request_write[REQUEST_DRAIN] = 1'b0;
    request_index[REQUEST_DRAIN] = drain_read_index;
    request_data[REQUEST_DRAIN] = '0;

    request_valid[REQUEST_FORWARD] = forward_valid_q;
    request_bank[REQUEST_FORWARD] = forward_bank;
    request_write[REQUEST_FORWARD] = 1'b1;
    request_index[REQUEST_FORWARD] = forward_index_q;
    request_data[REQUEST_FORWARD] = forward_word_q;

    request_valid[REQUEST_COPY] = copy_write_q;
    request_bank[REQUEST_COPY] = copy_target_bank;
    request_write[REQUEST_COPY] = 1'b1;
    request_index[REQUEST_COPY] = copy_index_q;
    request_data[REQUEST_COPY] = copy_word_q;
  end

  // one requester per bank and cycle, so the multiplexer is an AND-OR
  logic [REQUESTS-1:0] bank_hit [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always_comb begin
      bank_valid[bank] = 1'b0;
      bank_write[bank] = 1'b0;
      bank_address[bank] = '0;
      bank_data[bank] = '0;
      for (int request = 0; request < REQUESTS; request++) begin
        bank_hit[bank][request] = request_valid[request] && (request_bank[request] == 3'(bank));
        bank_valid[bank] = bank_valid[bank] | bank_hit[bank][request];
        bank_write[bank] = bank_write[bank] | (bank_hit[bank][request] & request_write[request]);
        bank_address[bank] = bank_address[bank] | ({BANK_ADDR_W{bank_hit[bank][request]}}
                                                   & {1'b0, request_index[request]});
        bank_data[bank] = bank_data[bank] | ({WORD_W{bank_hit[bank][request]}} & request_data[request]);
      end
    end
  end

`ifndef SYNTHESIS
  // The checks start once the core reset has been seen: before the synchronizers pass it on, the
  // registers hold their power-up state and nothing is judged.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // one requester per bank and cycle
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      (bank_hit[bank] & (bank_hit[bank] - 1'b1)) == '0);
  end

  // transfers keep to their sets
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    drain_read_valid |-> transfer_busy && result_pending[drain_set]);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    rd_word_valid |-> transfer_busy && !tone_ready[read_active_set]);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    load_start |-> !tone_valid[load_set]);

  // an engine source is taken only by a tone that has neither read the store nor been resolved
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    forward_claim |-> !tone_passed[target_set] && !tone_ready[target_set] && !forward_on);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(forward_valid_q && schedule_col_valid));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (forward_on || forward_valid_q) |-> !copy_busy);
`endif

endmodule
