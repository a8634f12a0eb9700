// Complex multiply-accumulate element
//
// The element computes one column of a product, one output row for every 16 broadcast entries. Each entry
// is multiplied by entry k of the current column buffer in two stages and summed exactly in a single-cycle
// 40-bit accumulate loop, and the row sum is then rounded and saturated to Q2.13. The rounded row goes to
// the result register and, when the product captures, through the optional 2I - M into the other buffer of
// the product in which the row started, which is carried down the pipeline with the row.
module pie_element
  import pie_pkg::*;
#(
  parameter int ELEMENT = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [2:0]             tile_index,

  input  logic                   entry_valid,
  input  logic [2*ENTRY_W-1:0]   entry_data,
  input  logic [3:0]             entry_k,
  input  logic [3:0]             entry_row,
  input  logic [3:0]             entry_column,
  input  logic                   entry_capture,
  input  logic                   entry_transform,
  input  logic                   current_buffer,

  input  logic                   load_valid,
  input  logic [3:0]             load_column,
  input  logic                   load_transposed,
  input  logic [3:0]             load_row,
  input  logic [2:0]             load_pair,
  input  logic [2*ENTRY_W-1:0]   load_low,
  input  logic [2*ENTRY_W-1:0]   load_high,

  output logic [2*ENTRY_W-1:0]   result
);

  localparam int PAIRS = PASSES;
  localparam int PART_W = 2 * ENTRY_W + 1;

  typedef struct packed {
    logic [3:0] row;
    logic [3:0] column;
    logic       capture;
    logic       transform;
    logic       buffer;
  } row_tag_t;

  typedef logic signed [ENTRY_W-1:0] part_t;

  // arithmetic helpers
  function automatic part_t negate_saturate(part_t value);
    return (value == ENTRY_MIN) ? ENTRY_MAX : -value;
  endfunction

  function automatic part_t diagonal_saturate(part_t value);
    logic signed [ENTRY_W:0] difference;
    difference = (ENTRY_W + 1)'(ENTRY_TWO) - (ENTRY_W + 1)'(value);
    return (difference > (ENTRY_W + 1)'(ENTRY_MAX)) ? ENTRY_MAX : part_t'(difference);
  endfunction

  function automatic part_t round_saturate(logic signed [ACC_W-1:0] sum);
    logic signed [ACC_W:0] biased;
    logic signed [ACC_W-13:0] shifted;
    biased = (ACC_W + 1)'(sum) + (ACC_W + 1)'(4096) - (ACC_W + 1)'(sum[ACC_W-1]);
    shifted = (ACC_W - 12)'(biased >>> 13);
    if (shifted > (ACC_W - 12)'(ENTRY_MAX)) begin
      return ENTRY_MAX;
    end
    if (shifted < (ACC_W - 12)'(ENTRY_MIN)) begin
      return ENTRY_MIN;
    end
    return part_t'(shifted);
  endfunction

  // column buffers
  logic [2*ENTRY_W-1:0] column_entry [PAIRS][2][ORDER];
  logic [2*ENTRY_W-1:0] column_read;
  logic [2*ENTRY_W-1:0] capture_data;
  logic                 capture_valid;
  row_tag_t             rounded_tag;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic [3:0] owned_column;
    logic       load_match;
    logic       capture_match;

    assign owned_column = {(PAIRS > 1) ? 1'(pair) : 1'(ELEMENT), tile_index};
    assign load_match = load_valid && (load_column == owned_column);
    assign capture_match = capture_valid && (rounded_tag.column == owned_column);

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
      for (genvar index = 0; index < ORDER; index++) begin : g_entry
        logic                 load_write;
        logic                 capture_write;
        logic                 entry_clk;
        logic [2*ENTRY_W-1:0] entry_q;

        // column load goes to the buffer that becomes current at the next swap
        assign load_write = load_match
                         && (current_buffer != 1'(buffer))
                         && (load_transposed ? (load_pair == 3'(index >> 1)) : (load_row == 4'(index)));
        assign capture_write = capture_match
                            && (rounded_tag.buffer == 1'(buffer))
                            && (rounded_tag.row == 4'(index));

        pie_clock_gate u_gate (
          .clk(clk),
          .enable(load_write || capture_write),
          .scan_en(scan_en),
          .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          if (load_write) begin
            entry_q <= (index % 2 == 1) ? load_high : load_low;
          end else begin
            entry_q <= capture_data;
          end
        end

        assign column_entry[pair][buffer][index] = entry_q;
      end
    end
  end

  if (PAIRS > 1) begin : g_read_pair
    assign column_read = column_entry[entry_column[3]][current_buffer][entry_k];
  end else begin : g_read_single
    assign column_read = column_entry[0][current_buffer][entry_k];
  end

  // operand stage
  logic                 operand_valid;
  logic                 operand_first;
  logic                 operand_last;
  row_tag_t             operand_tag;
  logic [2*ENTRY_W-1:0] operand_a;
  logic [2*ENTRY_W-1:0] operand_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= (entry_k == 4'd0);
    operand_last <= (entry_k == 4'(ORDER - 1));
    operand_a <= entry_data;
    operand_b <= column_read;
  end

  // A row's tag is read only with its last entry, so each stage's tag register is clocked only for that entry.
  logic operand_tag_clk;

  pie_clock_gate u_operand_tag_gate (
    .clk(clk),
    .enable(entry_valid && (entry_k == 4'(ORDER - 1))),
    .scan_en(scan_en),
    .gated_clk(operand_tag_clk)
  );

  always_ff @(posedge operand_tag_clk) begin
    operand_tag.row <= entry_row;
    operand_tag.column <= entry_column;
    operand_tag.capture <= entry_capture;
    operand_tag.transform <= entry_transform;
    operand_tag.buffer <= !current_buffer;
  end

  // multiply stage 1: a times each 8-bit half of b
  part_t a_real;
  part_t a_imag;
  part_t b_real;
  part_t b_imag;

  assign a_real = operand_a[2*ENTRY_W-1:ENTRY_W];
  assign a_imag = operand_a[ENTRY_W-1:0];
  assign b_real = operand_b[2*ENTRY_W-1:ENTRY_W];
  assign b_imag = operand_b[ENTRY_W-1:0];

  logic                        partial_valid;
  logic                        partial_first;
  logic                        partial_last;
  row_tag_t                    partial_tag;
  logic signed [ENTRY_W+7:0]   real_real_high;
  logic signed [ENTRY_W+8:0]   real_real_low;
  logic signed [ENTRY_W+7:0]   imag_imag_high;
  logic signed [ENTRY_W+8:0]   imag_imag_low;
  logic signed [ENTRY_W+7:0]   real_imag_high;
  logic signed [ENTRY_W+8:0]   real_imag_low;
  logic signed [ENTRY_W+7:0]   imag_real_high;
  logic signed [ENTRY_W+8:0]   imag_real_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  logic partial_tag_clk;

  pie_clock_gate u_partial_tag_gate (
    .clk(clk),
    .enable(operand_valid && operand_last),
    .scan_en(scan_en),
    .gated_clk(partial_tag_clk)
  );

  always_ff @(posedge partial_tag_clk) begin
    partial_tag <= operand_tag;
  end

  always_ff @(posedge clk) begin
    partial_first <= operand_first;
    partial_last <= operand_last;
    real_real_high <= a_real * signed'(b_real[ENTRY_W-1:8]);
    real_real_low <= a_real * signed'({1'b0, b_real[7:0]});
    imag_imag_high <= a_imag * signed'(b_imag[ENTRY_W-1:8]);
    imag_imag_low <= a_imag * signed'({1'b0, b_imag[7:0]});
    real_imag_high <= a_real * signed'(b_imag[ENTRY_W-1:8]);
    real_imag_low <= a_real * signed'({1'b0, b_imag[7:0]});
    imag_real_high <= a_imag * signed'(b_real[ENTRY_W-1:8]);
    imag_real_low <= a_imag * signed'({1'b0, b_real[7:0]});
  end

  // multiply stage 2: combine halves, complex add and subtract
  logic                      product_valid;
  logic                      product_first;
  logic                      product_last;
  row_tag_t                  product_tag;
  logic signed [PART_W-1:0]  product_real;
  logic signed [PART_W-1:0]  product_imag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  logic product_tag_clk;

  pie_clock_gate u_product_tag_gate (
    .clk(clk),
    .enable(partial_valid && partial_last),
    .scan_en(scan_en),
    .gated_clk(product_tag_clk)
  );

  always_ff @(posedge product_tag_clk) begin
    product_tag <= partial_tag;
  end

  always_ff @(posedge clk) begin
    product_first <= partial_first;
    product_last <= partial_last;
    product_real <= (PART_W'(real_real_high) <<< 8) + PART_W'(real_real_low)
                  - (PART_W'(imag_imag_high) <<< 8) - PART_W'(imag_imag_low);
    product_imag <= (PART_W'(real_imag_high) <<< 8) + PART_W'(real_imag_low)
                  + (PART_W'(imag_real_high) <<< 8) + PART_W'(imag_real_low);
  end

  // accumulate loop, clocked only while products arrive
  logic                     accumulator_clk;
  logic signed [ACC_W-1:0]  sum_real;
  logic signed [ACC_W-1:0]  sum_imag;
  logic                     sum_ready;
  row_tag_t                 sum_tag;

  pie_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(product_valid),
    .scan_en(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    sum_real <= product_first ? ACC_W'(product_real) : sum_real + ACC_W'(product_real);
    sum_imag <= product_first ? ACC_W'(product_imag) : sum_imag + ACC_W'(product_imag);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_ready <= 1'b0;
    end else begin
      sum_ready <= product_valid && product_last;
    end
  end

  logic sum_tag_clk;

  pie_clock_gate u_sum_tag_gate (
    .clk(clk),
    .enable(product_valid && product_last),
    .scan_en(scan_en),
    .gated_clk(sum_tag_clk)
  );

  always_ff @(posedge sum_tag_clk) begin
    sum_tag <= product_tag;
  end

  // round and saturate
  part_t rounded_real;
  part_t rounded_imag;
  logic  rounded_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_ready <= 1'b0;
    end else begin
      rounded_ready <= sum_ready;
    end
  end

  // The rounded row and the result are written once a row, so their registers are clocked only then.
  logic rounded_clk;

  pie_clock_gate u_rounded_gate (
    .clk(clk),
    .enable(sum_ready),
    .scan_en(scan_en),
    .gated_clk(rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded_real <= round_saturate(sum_real);
    rounded_imag <= round_saturate(sum_imag);
    rounded_tag <= sum_tag;
  end

  // transform and capture select
  logic  diagonal;
  part_t transformed_real;
  part_t transformed_imag;

  assign diagonal = (rounded_tag.row == rounded_tag.column);
  assign transformed_real = diagonal ? diagonal_saturate(rounded_real) : negate_saturate(rounded_real);
  assign transformed_imag = negate_saturate(rounded_imag);
  assign capture_valid = rounded_ready && rounded_tag.capture;
  assign capture_data = rounded_tag.transform ? {transformed_real, transformed_imag} : {rounded_real, rounded_imag};

  // result register, held until the next row
  logic result_clk;

  pie_clock_gate u_result_gate (
    .clk(clk),
    .enable(rounded_ready),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= {rounded_real, rounded_imag};
  end

endmodule
