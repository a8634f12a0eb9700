// Stream loader: matrix beats into the G and X banks of the set being loaded
//
// A matrix's first beat is taken only when the sequencer reports the target set free, and the rest follow as they
// come. Each accepted beat is registered and written one cycle later, as G to the G bank and as 2I - G to the X bank
// at the same word index. A fall of stream_rst_n drops a matrix that is only partly loaded.
module pie_loader
  import pie_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic stream_rst_n,

  // payload beats
  input  logic              mat_valid,
  output logic              mat_ready,
  input  logic [WORD_W-1:0] mat_data,
  input  logic [6:0]        mat_index,

  // set bookkeeping
  input  logic set_free,
  output logic load_start,
  output logic load_drop,
  output logic load_done,

  // bank writes
  output logic              write_valid,
  output logic [6:0]        write_index,
  output logic [WORD_W-1:0] write_g_data,
  output logic [WORD_W-1:0] write_x_data
);

  localparam int ENTRY_BITS = 2 * ENTRY_W;

  typedef logic signed [ENTRY_W-1:0] part_t;

  function automatic part_t negate_saturate(part_t value);
    return (value == ENTRY_MIN) ? ENTRY_MAX : -value;
  endfunction

  function automatic part_t two_minus_saturate(part_t value);
    logic signed [ENTRY_W:0] difference;
    difference = (ENTRY_W + 1)'(ENTRY_TWO) - (ENTRY_W + 1)'(value);
    return (difference > (ENTRY_W + 1)'(ENTRY_MAX)) ? ENTRY_MAX : part_t'(difference);
  endfunction

  function automatic logic [ENTRY_BITS-1:0] two_minus_entry(logic [ENTRY_BITS-1:0] entry, logic diagonal);
    part_t real_part;
    part_t imag_part;
    real_part = entry[ENTRY_BITS-1:ENTRY_W];
    imag_part = entry[ENTRY_W-1:0];
    return {diagonal ? two_minus_saturate(real_part) : negate_saturate(real_part), negate_saturate(imag_part)};
  endfunction

  // acceptance
  logic loading;
  logic accept;
  logic last_beat;

  assign mat_ready = stream_rst_n && (loading || set_free);
  assign accept = mat_valid && mat_ready;
  assign last_beat = (mat_index == 7'(MATRIX_BEATS - 1));
  assign load_start = accept && !loading;
  assign load_drop = loading && !stream_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n || !stream_rst_n) begin
      loading <= 1'b0;
    end else if (accept) begin
      loading <= !last_beat;
    end
  end

  // beat register
  logic beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      write_valid <= accept;
      beat_last <= accept && last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_index <= mat_index;
      write_g_data <= mat_data;
    end
  end

  assign load_done = write_valid && beat_last;

  // X0 = 2I - G, diagonal where the column equals the row
  logic [3:0] beat_row;
  logic [3:0] low_column;
  logic [3:0] high_column;

  assign beat_row = write_index[6:3];
  assign low_column = {write_index[2:0], 1'b0};
  assign high_column = {write_index[2:0], 1'b1};
  assign write_x_data = {two_minus_entry(write_g_data[WORD_W-1:ENTRY_BITS], high_column == beat_row),
                         two_minus_entry(write_g_data[ENTRY_BITS-1:0], low_column == beat_row)};

  // a packet's beats arrive in order from index 0
  logic [6:0] expected_index;

  always_ff @(posedge clk) begin
    if (!rst_n || !stream_rst_n) begin
      expected_index <= '0;
    end else if (accept) begin
      expected_index <= last_beat ? 7'd0 : mat_index + 7'd1;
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

  assert property (@(posedge clk) disable iff (!checks_armed || (rst_n !== 1'b1) || (stream_rst_n !== 1'b1))
    accept |-> mat_index == expected_index);
`endif

endmodule
