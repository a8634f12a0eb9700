// Athi-PIE top: stream interface, coefficient port, sequencer, shuffle, eight banks and eight tiles
//
// Each raw reset is synchronized into both clock domains. The stream logic runs while both resets are released, the
// core logic follows the core reset alone, and the tiles take theirs through two more registers. Everything else
// is wiring between the blocks.
module pie_top
  import pie_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic fab_clk,
  input  logic fab_rst_n,

  input  logic                est_valid,
  output logic                est_ready,
  input  logic [WORD_W-1:0]   est_data,
  output logic                sts_valid,
  input  logic                sts_ready,
  output logic [STATUS_W-1:0] sts_data,

  output logic                   coef_req_valid,
  input  logic                   coef_req_ready,
  output logic [1:0]             coef_req_op,
  output logic [TONE_W-1:0]      coef_req_tone,
  input  logic                   coef_rd_valid,
  output logic                   coef_rd_ready,
  input  logic [COEF_BEAT_W-1:0] coef_rd_data,
  output logic                   coef_wr_valid,
  input  logic                   coef_wr_ready,
  output logic [COEF_BEAT_W-1:0] coef_wr_data,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_n;
  logic fab_rst_n_core;
  logic rst_n_fab;
  logic fab_rst_n_fab;
  logic stream_rst_n;
  logic fab_side_rst_n;

  pie_reset_sync u_core_reset (
    .clk(clk),
    .raw_rst_n(rst_n),
    .sync_rst_n(core_rst_n)
  );

  pie_reset_sync u_fab_reset_core (
    .clk(clk),
    .raw_rst_n(fab_rst_n),
    .sync_rst_n(fab_rst_n_core)
  );

  pie_reset_sync u_core_reset_fab (
    .clk(fab_clk),
    .raw_rst_n(rst_n),
    .sync_rst_n(rst_n_fab)
  );

  pie_reset_sync u_fab_reset (
    .clk(fab_clk),
    .raw_rst_n(fab_rst_n),
    .sync_rst_n(fab_rst_n_fab)
  );

  assign stream_rst_n = core_rst_n && fab_rst_n_core;
  assign fab_side_rst_n = fab_rst_n_fab && rst_n_fab;

  // tile reset pipeline
  logic             tile_rst_n_early;
  logic [TILES-1:0] tile_rst_n;

  always_ff @(posedge clk) begin
    tile_rst_n_early <= core_rst_n;
    tile_rst_n <= {TILES{tile_rst_n_early}};
  end

  // stream interface
  logic                   mat_valid;
  logic                   mat_ready;
  logic [WORD_W-1:0]      mat_data;
  logic [6:0]             mat_index;
  logic [TONE_W-1:0]      mat_tone;
  logic [ITERATION_W-1:0] mat_iterations;
  logic                   mat_warm;
  logic                   mat_xh;
  logic                   post_valid;
  logic                   post_ready;
  logic [STATUS_W-1:0]    post_data;

  pie_packet u_packet (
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

  // coefficient port
  logic              cmd_valid;
  logic              cmd_ready;
  logic              cmd_write;
  logic [TONE_W-1:0] cmd_tone;
  logic              cmd_xh;
  logic [ITERATION_W-1:0] cmd_iterations;
  logic              cmd_warm;
  logic              rd_word_valid;
  logic [6:0]        rd_word_index;
  logic [WORD_W-1:0] rd_word_data;
  logic              read_done;
  logic              drain_read_valid;
  logic [6:0]        drain_read_index;
  logic [WORD_W-1:0] drain_read_data;
  logic              drain_done;

  pie_coef_port u_coef_port (
    .clk(clk),
    .rst_n(core_rst_n),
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

  // sequencer
  logic                   bank_valid [BANKS];
  logic                   bank_write [BANKS];
  logic [BANK_ADDR_W-1:0] bank_address [BANKS];
  logic [WORD_W-1:0]      bank_data [BANKS];
  logic [WORD_W-1:0]      bank_read_data [BANKS];
  logic [WORD_W-1:0]      result_word;
  logic [2:0]             result_pair;
  logic [2:0]             broadcast_select;
  logic [2:0]             column_select;
  logic [2:0]             drain_select;
  logic                   column_forward;
  logic [WORD_W-1:0]      forward_word;
  logic [WORD_W-1:0]      col_data;
  logic                   ctl_valid;
  logic [3:0]             ctl_k;
  logic [3:0]             ctl_row;
  logic                   ctl_half;
  logic                   ctl_conj;
  logic                   ctl_swap;
  logic                   ctl_capture;
  logic                   ctl_transform;
  logic                   ctl_pass;
  logic                   col_valid;
  logic [3:0]             col_row;
  logic [2:0]             col_pair;
  logic                   col_transposed;

  pie_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .stream_rst_n(stream_rst_n),
    .scan_en(scan_en),
    .mat_valid(mat_valid),
    .mat_ready(mat_ready),
    .mat_data(mat_data),
    .mat_index(mat_index),
    .mat_tone(mat_tone),
    .mat_iterations(mat_iterations),
    .mat_warm(mat_warm),
    .mat_xh(mat_xh),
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
    .drain_done(drain_done),
    .bank_valid(bank_valid),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_data(bank_data),
    .result_word(result_word),
    .col_data(col_data),
    .result_pair(result_pair),
    .broadcast_select(broadcast_select),
    .column_select(column_select),
    .drain_select(drain_select),
    .column_forward(column_forward),
    .forward_word(forward_word),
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

  // shuffle
  logic [WORD_W-1:0] bc_data;
  logic [WORD_W-1:0] res_data [TILES];

  pie_shuffle u_shuffle (
    .bank_data(bank_read_data),
    .broadcast_select(broadcast_select),
    .column_select(column_select),
    .drain_select(drain_select),
    .column_forward(column_forward),
    .forward_word(forward_word),
    .bc_data(bc_data),
    .col_data(col_data),
    .drain_data(drain_read_data),
    .res_data(res_data),
    .result_pair(result_pair),
    .result_word(result_word)
  );

  // banks
  pie_bank u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .req_valid(bank_valid[0]),
    .req_write(bank_write[0]),
    .req_address(bank_address[0]),
    .req_data(bank_data[0]),
    .read_data(bank_read_data[0])
  );

  pie_bank u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .req_valid(bank_valid[1]),
    .req_write(bank_write[1]),
    .req_address(bank_address[1]),
    .req_data(bank_data[1]),
    .read_data(bank_read_data[1])
  );

  pie_bank u_bank2 (
    .clk(clk),
    .scan_en(scan_en),
    .req_valid(bank_valid[2]),
    .req_write(bank_write[2]),
    .req_address(bank_address[2]),
    .req_data(bank_data[2]),
    .read_data(bank_read_data[2])
  );

  pie_bank u_bank3 (
    .clk(clk),
    .scan_en(scan_en),
    .req_valid(bank_valid[3]),
    .req_write(bank_write[3]),
    .req_address(bank_address[3]),
    .req_data(bank_data[3]),
    .read_data(bank_read_data[3])
  );

  pie_bank u_bank4 (
    .clk(clk),
    .scan_en(scan_en),
    .req_valid(bank_valid[4]),
    .req_write(bank_write[4]),
    .req_address(bank_address[4]),
    .req_data(bank_data[4]),
    .read_data(bank_read_data[4])
  );

  pie_bank u_bank5 (
    .clk(clk),
    .scan_en(scan_en),
    .req_valid(bank_valid[5]),
    .req_write(bank_write[5]),
    .req_address(bank_address[5]),
    .req_data(bank_data[5]),
    .read_data(bank_read_data[5])
  );

  pie_bank u_bank6 (
    .clk(clk),
    .scan_en(scan_en),
    .req_valid(bank_valid[6]),
    .req_write(bank_write[6]),
    .req_address(bank_address[6]),
    .req_data(bank_data[6]),
    .read_data(bank_read_data[6])
  );

  pie_bank u_bank7 (
    .clk(clk),
    .scan_en(scan_en),
    .req_valid(bank_valid[7]),
    .req_write(bank_write[7]),
    .req_address(bank_address[7]),
    .req_data(bank_data[7]),
    .read_data(bank_read_data[7])
  );

  // tiles
  pie_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .tile_index(3'd0),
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
    .res_data(res_data[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  pie_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .tile_index(3'd1),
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
    .res_data(res_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  pie_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .tile_index(3'd2),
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
    .res_data(res_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  pie_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .tile_index(3'd3),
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
    .res_data(res_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  pie_tile u_tile4 (
    .clk(clk),
    .rst_n(tile_rst_n[4]),
    .tile_index(3'd4),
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
    .res_data(res_data[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  pie_tile u_tile5 (
    .clk(clk),
    .rst_n(tile_rst_n[5]),
    .tile_index(3'd5),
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
    .res_data(res_data[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  pie_tile u_tile6 (
    .clk(clk),
    .rst_n(tile_rst_n[6]),
    .tile_index(3'd6),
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
    .res_data(res_data[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  pie_tile u_tile7 (
    .clk(clk),
    .rst_n(tile_rst_n[7]),
    .tile_index(3'd7),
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
    .res_data(res_data[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // the layout stitches the top's own chains
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

endmodule
