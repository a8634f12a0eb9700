// Operand and result routing between the banks and the tiles
//
// The broadcast and column selects pick one bank read data word each for every tile, the drain select one for the
// coefficient port, and the result select builds one bank word of a result row from two tiles' res_data. A
// forwarded result word takes the column route's place in the cycles that the sequencer marks. Every select comes
// from a sequencer register, so each path is a register, one multiplexer and the wires across the top.
module pie_shuffle
  import pie_pkg::*;
(
  // bank read data registers
  input  logic [WORD_W-1:0] bank_data [BANKS],

  // broadcast, column route and drain
  input  logic [$clog2(BANKS)-1:0] broadcast_select,
  input  logic [$clog2(BANKS)-1:0] column_select,
  input  logic [$clog2(BANKS)-1:0] drain_select,
  input  logic                     column_forward,
  input  logic [WORD_W-1:0]        forward_word,
  output logic [WORD_W-1:0]        bc_data,
  output logic [WORD_W-1:0]        col_data,
  output logic [WORD_W-1:0]        drain_data,

  // result words
  input  logic [WORD_W-1:0] res_data [TILES],
  input  logic [2:0]        result_pair,
  output logic [WORD_W-1:0] result_word
);

  localparam int ENTRY_BITS = 2 * ENTRY_W;

  // Each read select is a tree that follows the bank stack: a four-way select over each half (banks 0, 1, 4 and 5
  // in the north, 2, 3, 6 and 7 in the south, told apart by bit 1 of the bank number), then a two-way select of
  // the halves. The halves' words are kept, so that synthesis keeps the tree and the placer can put each first
  // level beside its banks' read pins rather than at the centre of the stack.
  (* keep *) logic [WORD_W-1:0] bc_north, bc_south;
  (* keep *) logic [WORD_W-1:0] col_north, col_south;
  (* keep *) logic [WORD_W-1:0] drain_north, drain_south;

  assign bc_north = bank_data[{broadcast_select[2], 1'b0, broadcast_select[0]}];
  assign bc_south = bank_data[{broadcast_select[2], 1'b1, broadcast_select[0]}];
  assign bc_data = broadcast_select[1] ? bc_south : bc_north;

  assign col_north = bank_data[{column_select[2], 1'b0, column_select[0]}];
  assign col_south = bank_data[{column_select[2], 1'b1, column_select[0]}];
  assign col_data = column_forward ? forward_word : column_select[1] ? col_south : col_north;

  assign drain_north = bank_data[{drain_select[2], 1'b0, drain_select[0]}];
  assign drain_south = bank_data[{drain_select[2], 1'b1, drain_select[0]}];
  assign drain_data = drain_select[1] ? drain_south : drain_north;

  // word {row, pair p} = {C[row][2p + 1], C[row][2p]}, column j from tile j mod 8, element j div 8
  logic [2:0] low_tile;
  logic [2:0] high_tile;

  assign low_tile = {result_pair[1:0], 1'b0};
  assign high_tile = {result_pair[1:0], 1'b1};

  if (P > 1) begin : g_two_elements
    logic element;

    assign element = result_pair[2];
    assign result_word = {res_data[high_tile][element*ENTRY_BITS +: ENTRY_BITS],
                          res_data[low_tile][element*ENTRY_BITS +: ENTRY_BITS]};
  end else begin : g_one_element
    assign result_word = {res_data[high_tile][ENTRY_BITS-1:0], res_data[low_tile][ENTRY_BITS-1:0]};
  end

endmodule
