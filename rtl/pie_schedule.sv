// Product schedule: broadcast and column reads, tile control and result writes
//
// A started tone runs 2N products back to back, one broadcast entry a cycle (two passes over the rows when a tile
// has one element), and each entry's control travels through the same three registers as its bank word so that both
// reach the tile input registers together. A row's results are written to the product's result bank a fixed time
// after its k = 15 entry, one word a cycle, and the last word of a tone's last product raises tone_finished. The
// column load reads the X bank of the next tone a word a cycle through the same pipeline. In copy mode it reads
// another bank instead and hands each word to the sequencer rather than the tiles, skipping any cycle in which
// column_hold is set.
module pie_schedule
  import pie_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // tone start; the first entry issues in the next cycle
  input  logic                   start,
  input  logic                   start_set,
  input  logic [1:0]             start_base,
  input  logic [ITERATION_W-1:0] start_iterations,
  input  logic                   start_transposed,
  output logic                   array_free,
  output logic                   last_product,

  // column load
  input  logic       column_start,
  input  logic       column_set,
  input  logic [1:0] column_base,
  input  logic       column_transposed,
  input  logic       copy_start,
  input  logic [2:0] copy_bank,
  input  logic       column_hold,
  output logic       column_busy,
  output logic       column_done,
  output logic       copy_valid,
  output logic [6:0] copy_index,
  output logic       copy_last,

  // bank requests
  output logic       broadcast_valid,
  output logic [2:0] broadcast_bank,
  output logic [6:0] broadcast_index,
  output logic       column_valid,
  output logic [2:0] column_bank,
  output logic [6:0] column_index,
  output logic       result_valid,
  output logic [2:0] result_bank,
  output logic [6:0] result_index,
  output logic [2:0] result_pair,
  output logic       result_final,
  output logic       tone_finished,
  output logic       finished_set,

  // shuffle selects
  output logic [2:0] broadcast_select,
  output logic [2:0] column_select,

  // tile control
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

  // roles within a set, bank = set * 4 + (role + base) mod 4
  localparam logic [1:0] ROLE_G = 2'd0;
  localparam logic [1:0] ROLE_X = 2'd1;
  localparam logic [1:0] ROLE_GX = 2'd2;
  localparam logic [1:0] ROLE_XN = 2'd3;

  // request cycle to tile input register, and to the first result word
  localparam int FETCH_STAGES = BANK_READ_LATENCY + 1;
  localparam int RESULT_DELAY = FETCH_STAGES + RES_LATENCY + 1;

  // result words of a row in each pass
  localparam int ROW_WORDS = (ORDER / 2) / PASSES;

  function automatic logic [2:0] role_bank(logic set, logic [1:0] base, logic [1:0] role);
    return {set, 2'(base + role)};
  endfunction

  // running tone
  logic                   active;
  logic                   run_set;
  logic [1:0]             run_base;
  logic [ITERATION_W-1:0] run_iterations;
  logic                   run_transposed;
  logic [ITERATION_W-1:0] iteration;
  logic                   second;
  logic [3:0]             row;
  logic [3:0]             k;
  logic                   pass;

  logic       last_entry;
  logic       row_end;
  logic       pass_end;
  logic       last_pass;
  logic       transposed_now;
  logic [1:0] read_role;
  logic [1:0] write_role;

  assign last_product = active && second && (iteration == run_iterations);
  assign row_end = (k == 4'd15);
  assign pass_end = row_end && (row == 4'd15);
  assign last_pass = (PASSES == 1) || pass;
  assign last_entry = pass_end && last_pass;
  assign array_free = !active || (last_entry && last_product);
  assign transposed_now = second && (iteration == ITERATION_W'(1)) && run_transposed;

  // product 2n - 1 broadcasts G into GX, product 2n broadcasts X(n - 1) and writes X(n)
  always_comb begin
    if (!second) begin
      read_role = ROLE_G;
      write_role = ROLE_GX;
    end else if (iteration[0]) begin
      read_role = ROLE_X;
      write_role = ROLE_XN;
    end else begin
      read_role = ROLE_XN;
      write_role = ROLE_X;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (active && last_entry && last_product) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      run_set <= start_set;
      run_base <= start_base;
      run_iterations <= start_iterations;
      run_transposed <= start_transposed;
      iteration <= ITERATION_W'(1);
      second <= 1'b0;
      row <= 4'd0;
      k <= 4'd0;
      pass <= 1'b0;
    end else if (active) begin
      k <= k + 4'd1;
      if (row_end) begin
        row <= row + 4'd1;
      end
      if (pass_end) begin
        pass <= !last_pass;
      end
      if (last_entry) begin
        second <= !second;
        if (second) begin
          iteration <= iteration + ITERATION_W'(1);
        end
      end
    end
  end

  // broadcast read: word {i, k >> 1} every other cycle, or word {k, i >> 1} every cycle for X0 in X^H form
  assign broadcast_valid = active && (transposed_now || !k[0]);
  assign broadcast_bank = role_bank(run_set, run_base, read_role);
  assign broadcast_index = transposed_now ? {k, row[3:1]} : {row, k[3:1]};

  // column load and copy
  logic       column_active;
  logic       column_issue;
  logic       column_end;
  logic       load_set;
  logic [1:0] load_base;
  logic       load_transposed;
  logic       load_copy;
  logic [2:0] load_source;
  logic [6:0] column_count;

  assign column_issue = column_active && !(load_copy && column_hold);
  assign column_end = column_issue && (column_count == 7'(MATRIX_BEATS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_active <= 1'b0;
    end else if (column_start || copy_start) begin
      column_active <= 1'b1;
    end else if (column_end) begin
      column_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (column_start || copy_start) begin
      load_set <= column_set;
      load_base <= column_base;
      load_transposed <= column_transposed;
      load_copy <= copy_start;
      load_source <= copy_bank;
      column_count <= '0;
    end else if (column_issue) begin
      column_count <= column_count + 7'd1;
    end
  end

  assign column_busy = column_active;
  assign column_done = column_end && !load_copy;
  assign column_valid = column_issue;
  assign column_bank = load_copy ? load_source : role_bank(load_set, load_base, ROLE_X);
  assign column_index = column_count;

  // control pipeline to the tile input registers
  typedef struct packed {
    logic [3:0] k;
    logic [3:0] row;
    logic       half;
    logic       conj;
    logic       swap;
    logic       pass;
    logic       capture;
    logic       transform;
    logic [2:0] broadcast_bank;
    logic [6:0] column_index;
    logic       column_transposed;
    logic       column_copy;
    logic       column_last;
    logic [2:0] column_bank;
  } stage_t;

  stage_t entry;
  stage_t stage [FETCH_STAGES];
  logic entry_valid [FETCH_STAGES];
  logic word_valid [FETCH_STAGES];

  assign entry.k = k;
  assign entry.row = row;
  assign entry.half = transposed_now ? row[0] : k[0];
  assign entry.conj = transposed_now;
  assign entry.swap = (row == 4'd0) && (k == 4'd0) && !pass;
  assign entry.capture = !last_product;
  assign entry.transform = !second;
  assign entry.pass = pass;
  assign entry.broadcast_bank = broadcast_bank;
  assign entry.column_index = column_count;
  assign entry.column_transposed = load_transposed;
  assign entry.column_copy = load_copy;
  assign entry.column_last = column_count == 7'(MATRIX_BEATS - 1);
  assign entry.column_bank = column_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < FETCH_STAGES; index++) begin
        entry_valid[index] <= 1'b0;
        word_valid[index] <= 1'b0;
      end
    end else begin
      entry_valid[0] <= active;
      word_valid[0] <= column_issue;
      for (int index = 1; index < FETCH_STAGES; index++) begin
        entry_valid[index] <= entry_valid[index-1];
        word_valid[index] <= word_valid[index-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage[0] <= entry;
    for (int index = 1; index < FETCH_STAGES; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  assign ctl_valid = entry_valid[FETCH_STAGES-1];
  assign ctl_k = stage[FETCH_STAGES-1].k;
  assign ctl_row = stage[FETCH_STAGES-1].row;
  assign ctl_half = stage[FETCH_STAGES-1].half;
  assign ctl_conj = stage[FETCH_STAGES-1].conj;
  assign ctl_swap = stage[FETCH_STAGES-1].swap;
  assign ctl_capture = stage[FETCH_STAGES-1].capture;
  assign ctl_transform = stage[FETCH_STAGES-1].transform;
  assign ctl_pass = stage[FETCH_STAGES-1].pass;
  assign broadcast_select = stage[FETCH_STAGES-1].broadcast_bank;
  assign col_valid = word_valid[FETCH_STAGES-1] && !stage[FETCH_STAGES-1].column_copy;
  assign copy_valid = word_valid[FETCH_STAGES-1] && stage[FETCH_STAGES-1].column_copy;
  assign copy_index = stage[FETCH_STAGES-1].column_index;
  assign copy_last = stage[FETCH_STAGES-1].column_last;
  assign col_row = stage[FETCH_STAGES-1].column_index[6:3];
  assign col_pair = stage[FETCH_STAGES-1].column_index[2:0];
  assign col_transposed = stage[FETCH_STAGES-1].column_transposed;
  assign column_select = stage[FETCH_STAGES-1].column_bank;

  // row results: a wait stage, then the row's words, one row in flight in each
  logic       wait_valid;
  logic [3:0] wait_count;
  logic [3:0] wait_row;
  logic       wait_pass;
  logic [2:0] wait_bank;
  logic       wait_last;
  logic       wait_final;
  logic       wait_set;
  logic       write_active;
  logic [2:0] write_pair;
  logic [2:0] write_count;
  logic [3:0] write_row;
  logic [2:0] write_bank;
  logic       write_last;
  logic       write_final;
  logic       write_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
    end else if (active && row_end) begin
      wait_valid <= 1'b1;
    end else if (wait_count == 4'd0) begin
      wait_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (active && row_end) begin
      wait_count <= 4'(RESULT_DELAY - 2);
      wait_row <= row;
      wait_pass <= pass;
      wait_bank <= role_bank(run_set, run_base, write_role);
      wait_last <= last_entry && last_product;
      wait_final <= last_product;
      wait_set <= run_set;
    end else if (wait_valid) begin
      wait_count <= wait_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
    end else if (wait_valid && (wait_count == 4'd0)) begin
      write_active <= 1'b1;
    end else if (write_count == 3'(ROW_WORDS - 1)) begin
      write_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wait_valid && (wait_count == 4'd0)) begin
      write_pair <= (PASSES > 1) ? {wait_pass, 2'b00} : 3'd0;
      write_count <= 3'd0;
      write_row <= wait_row;
      write_bank <= wait_bank;
      write_last <= wait_last;
      write_final <= wait_final;
      write_set <= wait_set;
    end else if (write_active) begin
      write_pair <= write_pair + 3'd1;
      write_count <= write_count + 3'd1;
    end
  end

  assign result_valid = write_active;
  assign result_bank = write_bank;
  assign result_index = {write_row, write_pair};
  assign result_pair = write_pair;
  assign result_final = write_final;
  assign tone_finished = write_active && write_last && (write_count == 3'(ROW_WORDS - 1));
  assign finished_set = write_set;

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

  // rows are 16 cycles apart, so a row leaves the wait stage before the next one enters it
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (active && row_end) |-> !wait_valid || (wait_count == 4'd0));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (wait_valid && (wait_count == 4'd0)) |-> !write_active || (write_count == 3'(ROW_WORDS - 1)));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    start |-> array_free && (start_iterations != '0));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(column_start && copy_start) && !((column_start || copy_start) && column_active));
`endif

endmodule
