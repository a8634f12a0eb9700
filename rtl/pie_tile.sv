// Array tile with P multiply-accumulate elements
//
// Every input is registered at the pin, and from there the tile picks and conjugates the broadcast entry for
// its elements and decodes column-load words by its tile_index, taking its own half of a plain word or both
// entries of a transposed one. It keeps the buffer pointer, which a product's first entry flips, so that loads
// and captures land in the buffer that becomes current at the next swap. res_data comes straight from the
// elements' result registers, element 1 in the high half.
module pie_tile
  import pie_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             tile_index,
  input  logic [WORD_W-1:0]      bc_data,
  input  logic                   ctl_valid,
  input  logic [3:0]             ctl_k,
  input  logic [3:0]             ctl_row,
  input  logic                   ctl_half,
  input  logic                   ctl_conj,
  input  logic                   ctl_swap,
  input  logic                   ctl_capture,
  input  logic                   ctl_transform,
  input  logic                   ctl_pass,
  input  logic                   col_valid,
  input  logic [WORD_W-1:0]      col_data,
  input  logic [3:0]             col_row,
  input  logic [2:0]             col_pair,
  input  logic                   col_transposed,
  output logic [WORD_W-1:0]      res_data,
  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  localparam int ENTRY_BITS = 2 * ENTRY_W;

  typedef logic signed [ENTRY_W-1:0] part_t;

  function automatic logic [ENTRY_BITS-1:0] conjugate(logic [ENTRY_BITS-1:0] entry);
    part_t imag;
    imag = entry[ENTRY_W-1:0];
    return {entry[ENTRY_BITS-1:ENTRY_W], (imag == ENTRY_MIN) ? ENTRY_MAX : -imag};
  endfunction

  // input registers
  logic                 rst_n_q;
  logic [2:0]           tile_index_q;
  logic [WORD_W-1:0]    bc_data_q;
  logic                 ctl_valid_q;
  logic [3:0]           ctl_k_q;
  logic [3:0]           ctl_row_q;
  logic                 ctl_half_q;
  logic                 ctl_conj_q;
  logic                 ctl_swap_q;
  logic                 ctl_capture_q;
  logic                 ctl_transform_q;
  logic                 ctl_pass_q;
  logic                 col_valid_q;
  logic [WORD_W-1:0]    col_data_q;
  logic [3:0]           col_row_q;
  logic [2:0]           col_pair_q;
  logic                 col_transposed_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    tile_index_q <= tile_index;
    bc_data_q <= bc_data;
    ctl_k_q <= ctl_k;
    ctl_row_q <= ctl_row;
    ctl_half_q <= ctl_half;
    ctl_conj_q <= ctl_conj;
    ctl_swap_q <= ctl_swap;
    ctl_capture_q <= ctl_capture;
    ctl_transform_q <= ctl_transform;
    ctl_pass_q <= ctl_pass;
  end

  // A column load is read only while col_valid_q is set, so its registers are clocked only for a valid load.
  logic column_clk;

  pie_clock_gate u_column_gate (
    .clk(clk),
    .enable(col_valid),
    .scan_en(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    col_data_q <= col_data;
    col_row_q <= col_row;
    col_pair_q <= col_pair;
    col_transposed_q <= col_transposed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ctl_valid_q <= 1'b0;
      col_valid_q <= 1'b0;
    end else begin
      ctl_valid_q <= ctl_valid;
      col_valid_q <= col_valid;
    end
  end

  // buffer pointer
  logic current_buffer_q;
  logic current_buffer;

  assign current_buffer = current_buffer_q ^ (ctl_valid_q && ctl_swap_q);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      current_buffer_q <= 1'b0;
    end else begin
      current_buffer_q <= current_buffer;
    end
  end

  // broadcast entry
  logic [ENTRY_BITS-1:0] broadcast_entry;
  logic [ENTRY_BITS-1:0] entry_data;

  assign broadcast_entry = ctl_half_q ? bc_data_q[WORD_W-1:ENTRY_BITS] : bc_data_q[ENTRY_BITS-1:0];
  assign entry_data = ctl_conj_q ? conjugate(broadcast_entry) : broadcast_entry;

  // column load decode
  logic [ENTRY_BITS-1:0] column_low;
  logic [ENTRY_BITS-1:0] column_high;
  logic [ENTRY_BITS-1:0] plain_entry;
  logic [3:0]            load_column;
  logic [ENTRY_BITS-1:0] load_low;
  logic [ENTRY_BITS-1:0] load_high;

  assign column_low = col_data_q[ENTRY_BITS-1:0];
  assign column_high = col_data_q[WORD_W-1:ENTRY_BITS];
  assign plain_entry = tile_index_q[0] ? column_high : column_low;
  assign load_column = col_transposed_q ? col_row_q : {col_pair_q, tile_index_q[0]};
  assign load_low = col_transposed_q ? conjugate(column_low) : plain_entry;
  assign load_high = col_transposed_q ? conjugate(column_high) : plain_entry;

  // elements
  logic [ENTRY_BITS-1:0] element_result [P];

  for (genvar element = 0; element < P; element++) begin : g_element
    logic [3:0] entry_column;

    assign entry_column = {(P > 1) ? 1'(element) : ctl_pass_q, tile_index_q};

    pie_element #(
      .ELEMENT(element)
    ) u_element (
      .clk(clk),
      .rst_n(rst_n_q),
      .scan_en(scan_en),
      .tile_index(tile_index_q),
      .entry_valid(ctl_valid_q),
      .entry_data(entry_data),
      .entry_k(ctl_k_q),
      .entry_row(ctl_row_q),
      .entry_column(entry_column),
      .entry_capture(ctl_capture_q),
      .entry_transform(ctl_transform_q),
      .current_buffer(current_buffer),
      .load_valid(col_valid_q),
      .load_column(load_column),
      .load_transposed(col_transposed_q),
      .load_row(col_row_q),
      .load_pair(col_pair_q),
      .load_low(load_low),
      .load_high(load_high),
      .result(element_result[element])
    );
  end

  // results
  if (P > 1) begin : g_result_pair
    assign res_data = {element_result[1], element_result[0]};
  end else begin : g_result_single
    assign res_data = {{(WORD_W - ENTRY_BITS){1'b0}}, element_result[0]};
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
