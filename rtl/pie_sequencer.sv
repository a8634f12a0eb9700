// Tone sequencer: bank sets, warm-start reads, drains and the bank request multiplexer
//
// Tones are taken in stream order and use the two bank sets alternately, with each set's roles rotated so that its
// undrained result bank becomes the new tone's GX bank. A tone starts once its G and X0 are in the set, its columns
// are in the tiles, the array is free and the set's previous result has been committed, and the drains and
// warm-start reads go to the coefficient port one at a time, drains first. Every bank request is steered here onto
// its bank, and the schedule keeps each bank to one requester a cycle.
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
  output logic [2:0]        result_pair,
  output logic [2:0]        broadcast_select,
  output logic [2:0]        column_select,
  output logic [2:0]        drain_select,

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

  pie_schedule u_schedule (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .start_set(start_set),
    .start_base(tone_base[start_set]),
    .start_iterations(tone_iterations[start_set]),
    .start_transposed(tone_warm[start_set] && tone_xh[start_set]),
    .array_free(array_free),
    .last_product(last_product),
    .column_start(column_start),
    .column_set(start_set),
    .column_base(tone_base[start_set]),
    .column_transposed(tone_warm[start_set] && tone_xh[start_set]),
    .column_busy(column_busy),
    .column_done(column_done),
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
    .col_valid(col_valid),
    .col_row(col_row),
    .col_pair(col_pair),
    .col_transposed(col_transposed)
  );

  // start rule, columns first; the last product of the tone before captures nothing, so columns may load beside it
  logic start_ready;

  assign start_ready = tone_valid[start_set] && tone_loaded[start_set] && tone_ready[start_set]
                    && !tone_started[start_set];
  assign column_start = start_ready && !columns_loaded && !column_busy && (array_free || last_product);
  assign start = start_ready && columns_loaded && array_free && !result_pending[start_set];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      columns_loaded <= 1'b0;
    end else if (start) begin
      columns_loaded <= 1'b0;
    end else if (column_done) begin
      columns_loaded <= 1'b1;
    end
  end

  // coefficient port commands, one transfer at a time, drains first
  logic transfer_busy;
  logic read_active_set;
  logic drain_due;
  logic read_blocked;
  logic read_due;
  logic read_skip;
  logic command_accept;

  // an earlier tone with the same index that is not committed yet holds the read back
  logic other_set;
  logic other_older;

  assign other_set = !read_set;
  assign other_older = (tone_order[other_set] == 2'(tone_order[read_set] - 2'd1));
  assign read_blocked = (result_pending[read_set] && (result_tone[read_set] == tone_index[read_set]))
                     || (result_pending[other_set] && (result_tone[other_set] == tone_index[read_set]))
                     || (tone_valid[other_set] && tone_loaded[other_set] && other_older
                         && (tone_index[other_set] == tone_index[read_set]));

  assign drain_due = result_pending[drain_set];
  assign read_due = tone_valid[read_set] && tone_loaded[read_set] && !tone_passed[read_set] && !tone_ready[read_set]
                  && !read_blocked;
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
      if (read_skip || (command_accept && !drain_due)) begin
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
      end else begin
        if (load_start && (load_set == 1'(set))) begin
          tone_valid[set] <= 1'b1;
          tone_loaded[set] <= 1'b0;
          tone_ready[set] <= 1'b0;
          tone_started[set] <= 1'b0;
          tone_passed[set] <= 1'b0;
          tone_base[set] <= result_role_bank[set] - ROLE_GX;
        end
        if (load_drop && (load_set == 1'(set))) begin
          tone_valid[set] <= 1'b0;
        end
        if (load_done && (load_set == 1'(set))) begin
          tone_loaded[set] <= 1'b1;
          tone_ready[set] <= !tone_warm[set];
        end
        if (read_done && (read_active_set == 1'(set)) && transfer_busy) begin
          tone_ready[set] <= 1'b1;
        end
        if ((read_skip || (command_accept && !drain_due)) && (read_set == 1'(set))) begin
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

  assign load_g_bank = {load_set, tone_base[load_set]};
  assign load_x_bank = {load_set, 2'(tone_base[load_set] + ROLE_X)};
  assign read_x_bank = {read_active_set, 2'(tone_base[read_active_set] + ROLE_X)};
  assign drain_bank = {drain_set, result_role_bank[drain_set]};
  assign drain_select = drain_bank;

  localparam int REQUEST_BROADCAST = 0;
  localparam int REQUEST_COLUMN = 1;
  localparam int REQUEST_RESULT = 2;
  localparam int REQUEST_LOAD_G = 3;
  localparam int REQUEST_LOAD_X = 4;
  localparam int REQUEST_WARM = 5;
  localparam int REQUEST_DRAIN = 6;
  localparam int REQUESTS = 7;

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
`endif

endmodule
