// Unit testbench of pie_tile: eight tiles against a bit-exact model of products, loads and captures
module pie_tile_unit_tb;
  import pie_pkg::*;

  localparam int MAX_EDGES = 8192;
  localparam int MATRICES = 8;

  // moderate, full range, rounding ties, identity in the lowest unit
  localparam int FILL_MODERATE = 0;
  localparam int FILL_FULL = 1;
  localparam int FILL_TIES = 2;
  localparam int FILL_UNIT = 3;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // tile pins, shared by all tiles but tile_index
  logic              rst_n;
  logic [WORD_W-1:0] bc_data;
  logic              ctl_valid;
  logic [3:0]        ctl_k;
  logic [3:0]        ctl_row;
  logic              ctl_half;
  logic              ctl_conj;
  logic              ctl_swap;
  logic              ctl_capture;
  logic              ctl_transform;
  logic              ctl_pass;
  logic              col_valid;
  logic [WORD_W-1:0] col_data;
  logic [3:0]        col_row;
  logic [2:0]        col_pair;
  logic              col_transposed;
  logic              scan_en;
  logic [3:0]        scan_in;
  logic [WORD_W-1:0] res_data [TILES];
  logic [3:0]        scan_out [TILES];

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    pie_tile u_tile (
      .clk(clk),
      .rst_n(rst_n),
      .tile_index(3'(tile)),
      .bc_data(bc_data),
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
      .col_data(col_data),
      .col_row(col_row),
      .col_pair(col_pair),
      .col_transposed(col_transposed),
      .res_data(res_data[tile]),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out[tile])
    );
  end

  // deterministic random numbers, the same in every simulator
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // model arithmetic
  function automatic logic [15:0] saturate(longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [15:0] round_saturate(longint sum);
    longint biased;
    biased = sum + 4096 - ((sum < 0) ? 1 : 0);
    return saturate(biased >>> 13);
  endfunction

  function automatic longint real_part(logic [31:0] entry);
    return longint'(signed'(entry[31:16]));
  endfunction

  function automatic longint imag_part(logic [31:0] entry);
    return longint'(signed'(entry[15:0]));
  endfunction

  function automatic logic [31:0] conjugate(logic [31:0] entry);
    return {entry[31:16], saturate(-imag_part(entry))};
  endfunction

  function automatic logic [31:0] transform(logic [31:0] entry, bit diagonal);
    logic [15:0] real_value;
    real_value = diagonal ? saturate(16384 - real_part(entry)) : saturate(-real_part(entry));
    return {real_value, saturate(-imag_part(entry))};
  endfunction

  // model state: bench matrices, both column buffers of the whole array as matrices [k][j], last product
  logic [31:0] matrix [MATRICES][ORDER][ORDER];
  logic [31:0] column_model [2][ORDER][ORDER];
  logic [31:0] product_model [ORDER][ORDER];
  int          current_model;

  task automatic fill(int id, int mode);
    logic [31:0] value;
    int          odd;
    for (int row = 0; row < ORDER; row++) begin
      for (int column = 0; column < ORDER; column++) begin
        value = next_random();
        case (mode)
          FILL_MODERATE: begin
            value = {16'(signed'(value[31:16]) >>> 4), 16'(signed'(value[15:0]) >>> 4)};
          end
          FILL_FULL: begin
            if (value[2:0] == 3'd0) begin
              value[31:16] = 16'h8000;
            end
            if (value[5:3] == 3'd0) begin
              value[15:0] = 16'h8000;
            end
          end
          FILL_TIES: begin
            odd = 2 * int'(value[2:0]) - 7;
            value = {16'(odd * 4096), 16'((2 * int'(value[5:3]) - 7) * 4096)};
          end
          default: begin
            value = (row == column) ? 32'h0001_0000 : 32'h0;
          end
        endcase
        matrix[id][row][column] = value;
      end
    end
  endtask

  // product of broadcast A (matrix id, or conj of its transpose) and the current columns
  task automatic compute_product(int id, bit conjugated);
    logic [31:0] a;
    logic [31:0] b;
    longint      sum_real;
    longint      sum_imag;
    for (int row = 0; row < ORDER; row++) begin
      for (int column = 0; column < ORDER; column++) begin
        sum_real = 0;
        sum_imag = 0;
        for (int k = 0; k < ORDER; k++) begin
          a = conjugated ? conjugate(matrix[id][k][row]) : matrix[id][row][k];
          b = column_model[current_model][k][column];
          sum_real = sum_real + real_part(a) * real_part(b) - imag_part(a) * imag_part(b);
          sum_imag = sum_imag + real_part(a) * imag_part(b) + imag_part(a) * real_part(b);
        end
        product_model[row][column] = {round_saturate(sum_real), round_saturate(sum_imag)};
      end
    end
  endtask

  // column-load words waiting to be driven: {transposed, row, pair, data}
  logic [WORD_W+7:0] column_queue [$];

  task automatic queue_column_load(int id, bit transposed);
    for (int row = 0; row < ORDER; row++) begin
      for (int pair = 0; pair < 8; pair++) begin
        column_queue.push_back({transposed, 4'(row), 3'(pair), matrix[id][row][2*pair+1], matrix[id][row][2*pair]});
      end
    end
  endtask

  task automatic drive_column();
    logic [WORD_W+7:0] word;
    logic [31:0]       low;
    logic [31:0]       high;
    int                other;
    col_valid = 1'b0;
    col_data = {next_random(), next_random()};
    col_row = 4'(next_random());
    col_pair = 3'(next_random());
    col_transposed = 1'(next_random());
    if (column_queue.size() == 0 || next_random() % 5 == 0) begin
      return;
    end
    word = column_queue.pop_front();
    col_valid = 1'b1;
    col_transposed = word[WORD_W+7];
    col_row = word[WORD_W+6:WORD_W+3];
    col_pair = word[WORD_W+2:WORD_W];
    col_data = word[WORD_W-1:0];
    low = col_data[31:0];
    high = col_data[63:32];
    other = 1 - current_model;
    if (col_transposed) begin
      column_model[other][2*col_pair][col_row] = conjugate(low);
      column_model[other][2*col_pair+1][col_row] = conjugate(high);
    end else begin
      column_model[other][col_row][2*col_pair] = low;
      column_model[other][col_row][2*col_pair+1] = high;
    end
  endtask

  // cycle and checks
  int          edge_number = 0;
  int          checks = 0;
  int          errors = 0;
  int          windows = 0;
  int          window_edges = 0;
  logic [63:0] expected_res [MAX_EDGES][TILES];
  bit          expected_on [MAX_EDGES];

  task automatic idle_broadcast();
    ctl_valid = 1'b0;
    bc_data = {next_random(), next_random()};
    ctl_k = 4'(next_random());
    ctl_row = 4'(next_random());
    ctl_half = 1'(next_random());
    ctl_conj = 1'(next_random());
    ctl_swap = 1'(next_random());
    ctl_capture = 1'(next_random());
    ctl_transform = 1'(next_random());
    ctl_pass = 1'(next_random());
  endtask

  task automatic tick();
    @(posedge clk);
    edge_number++;
    @(negedge clk);
    for (int tile = 0; tile < TILES; tile++) begin
      if (scan_out[tile] !== 4'h0) begin
        errors++;
      end
      if (expected_on[edge_number]) begin
        checks++;
        if (res_data[tile] !== expected_res[edge_number][tile]) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch edge %0d tile %0d: res_data %h, expected %h", edge_number, tile, res_data[tile],
                     expected_res[edge_number][tile]);
          end
        end
      end
    end
  endtask

  task automatic idle(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      idle_broadcast();
      drive_column();
      tick();
    end
  endtask

  // one product: swap, broadcast 16 rows (per pass) with an optional idle gap after each, expectations
  // RES_LATENCY after each k = 15 entry
  task automatic run_product(int id, bit conjugated, bit capture, bit transform_on, int gap = 0);
    logic [31:0] low;
    logic [31:0] high;
    int          result_edge;
    current_model = 1 - current_model;
    compute_product(id, conjugated);
    if (capture) begin
      for (int row = 0; row < ORDER; row++) begin
        for (int column = 0; column < ORDER; column++) begin
          column_model[1 - current_model][row][column] =
            transform_on ? transform(product_model[row][column], row == column) : product_model[row][column];
        end
      end
    end
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int row = 0; row < ORDER; row++) begin
        for (int k = 0; k < ORDER; k++) begin
          ctl_valid = 1'b1;
          ctl_k = 4'(k);
          ctl_row = 4'(row);
          ctl_conj = conjugated;
          ctl_swap = (pass == 0 && row == 0 && k == 0);
          ctl_capture = capture;
          ctl_transform = transform_on;
          ctl_pass = 1'(pass);
          if (conjugated) begin
            bc_data = {matrix[id][k][2*(row/2)+1], matrix[id][k][2*(row/2)]};
            ctl_half = 1'(row % 2);
          end else begin
            bc_data = {matrix[id][row][2*(k/2)+1], matrix[id][row][2*(k/2)]};
            ctl_half = 1'(k % 2);
          end
          if (k == ORDER - 1) begin
            windows++;
            window_edges += ORDER + gap;
            for (int hold = 0; hold < ORDER + gap; hold++) begin
              result_edge = edge_number + 1 + RES_LATENCY + hold;
              if (expected_on[result_edge]) begin
                $display("bench error: overlapping result windows at edge %0d", result_edge);
                errors++;
              end
              expected_on[result_edge] = 1'b1;
              for (int tile = 0; tile < TILES; tile++) begin
                low = product_model[row][tile + 8 * pass];
                high = (P > 1) ? product_model[row][tile + 8] : 32'h0;
                expected_res[result_edge][tile] = {high, low};
              end
            end
          end
          drive_column();
          tick();
        end

        // idle gap after the row
        for (int cycle = 0; cycle < gap; cycle++) begin
          idle_broadcast();
          if (cycle % 2 == 0) begin
            ctl_k = 4'(ORDER - 1);
          end
          drive_column();
          tick();
        end
      end
    end
  endtask

  // scenario
  initial begin
    scan_en = 1'b0;
    scan_in = 4'h0;
    current_model = 0;
    rst_n = 1'b0;
    idle(40);
    rst_n = 1'b1;
    idle(4);

    fill(0, FILL_UNIT);
    fill(1, FILL_TIES);
    fill(2, FILL_MODERATE);
    fill(3, FILL_MODERATE);
    fill(4, FILL_FULL);
    fill(5, FILL_FULL);
    fill(6, FILL_FULL);
    fill(7, FILL_MODERATE);

    // plain load alone, then back-to-back products
    queue_column_load(0, 1'b0);
    while (column_queue.size() > 0) begin
      idle(1);
    end
    idle(3);
    run_product(1, 1'b0, 1'b1, 1'b1);
    run_product(2, 1'b1, 1'b1, 1'b0);

    // transposed load during a product that captures nothing
    queue_column_load(4, 1'b1);
    run_product(3, 1'b0, 1'b0, 1'b0);
    if (column_queue.size() != 0) begin
      $display("bench error: column load did not finish within the product");
      errors++;
    end
    idle(5);

    // saturating products on the transposed load and its captures
    run_product(5, 1'b0, 1'b1, 1'b1);
    run_product(6, 1'b1, 1'b1, 1'b0);
    run_product(7, 1'b0, 1'b0, 1'b0);

    // Rows of a capturing product are followed by idle cycles whose ctl_k is often 15 and whose other control
    // inputs are random. The tile must ignore them, so results and captures must not change until the next row.
    run_product(2, 1'b0, 1'b1, 1'b1, 5);
    run_product(3, 1'b1, 1'b0, 1'b0);
    idle(RES_LATENCY + ORDER + 4);

    if (windows != 8 * ORDER * PASSES || checks != window_edges * TILES) begin
      $display("bench error: %0d windows and %0d checks", windows, checks);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: pie_tile unit, P = %0d, %0d result checks", P, checks);
      $finish;
    end else begin
      $display("FAIL: pie_tile unit, P = %0d, %0d errors", P, errors);
      $fatal(1, "pie_tile unit failed");
    end
  end

endmodule
