// Packet interface: estimate stream in, status stream out
//
// Beats from the fabric cross into the core clock through the est FIFO and meet the parser, which hunts for a
// preamble of nine or more all-ones beats, checks the header and then passes a matrix payload out on mat_*, skips
// it, or takes a configuration beat. Parser statuses and the words posted by the coefficient port share the
// status FIFO back to the fabric, the older one first, and a full FIFO stalls whichever side wants to post.
// Either reset clears both FIFOs, the parser and the configuration.
module pie_packet
  import pie_pkg::*;
(
  input  logic                   clk,
  input  logic                   fab_clk,
  input  logic                   stream_rst_n,
  input  logic                   fab_side_rst_n,
  input  logic                   est_valid,
  output logic                   est_ready,
  input  logic [WORD_W-1:0]      est_data,
  output logic                   sts_valid,
  input  logic                   sts_ready,
  output logic [STATUS_W-1:0]    sts_data,
  output logic                   mat_valid,
  input  logic                   mat_ready,
  output logic [WORD_W-1:0]      mat_data,
  output logic [6:0]             mat_index,
  output logic [TONE_W-1:0]      mat_tone,
  output logic [ITERATION_W-1:0] mat_iterations,
  output logic                   mat_warm,
  output logic                   mat_xh,
  input  logic                   post_valid,
  output logic                   post_ready,
  input  logic [STATUS_W-1:0]    post_data
);

  localparam int FIFO_DEPTH = 8;

  typedef enum logic [1:0] {
    HUNT,
    CONFIG,
    MATRIX,
    SKIP
  } parser_state_t;

  // est FIFO, fab_clk to clk
  logic              beat_valid;
  logic              beat_take;
  logic [WORD_W-1:0] beat;

  pie_async_fifo #(
    .WIDTH(WORD_W),
    .DEPTH(FIFO_DEPTH)
  ) u_est_fifo (
    .write_clk(fab_clk),
    .write_rst_n(fab_side_rst_n),
    .write_valid(est_valid),
    .write_ready(est_ready),
    .write_data(est_data),
    .read_clk(clk),
    .read_rst_n(stream_rst_n),
    .read_valid(beat_valid),
    .read_ready(beat_take),
    .read_data(beat)
  );

  // status FIFO, clk to fab_clk
  logic                status_valid;
  logic                status_ready;
  logic [STATUS_W-1:0] status_data;
  logic                status_out_valid;
  logic                status_out_ready;
  logic [STATUS_W-1:0] status_out_data;

  pie_async_fifo #(
    .WIDTH(STATUS_W),
    .DEPTH(FIFO_DEPTH)
  ) u_status_fifo (
    .write_clk(clk),
    .write_rst_n(stream_rst_n),
    .write_valid(status_valid),
    .write_ready(status_ready),
    .write_data(status_data),
    .read_clk(fab_clk),
    .read_rst_n(fab_side_rst_n),
    .read_valid(status_out_valid),
    .read_ready(status_out_ready),
    .read_data(status_out_data)
  );

  // status output register
  // The FIFO's words are written on clk, so sts_data leaves from a fab_clk register rather than from the
  // FIFO memory, which would leave the crossing no time inside the block after the 900 ps output delay.
  logic sts_valid_q;
  logic [STATUS_W-1:0] sts_data_q;

  assign status_out_ready = !sts_valid_q || sts_ready;

  always_ff @(posedge fab_clk) begin
    if (!fab_side_rst_n) begin
      sts_valid_q <= 1'b0;
    end else if (status_out_ready) begin
      sts_valid_q <= status_out_valid;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (status_out_ready && status_out_valid) begin
      sts_data_q <= status_out_data;
    end
  end

  assign sts_valid = sts_valid_q;
  assign sts_data = sts_data_q;

  // parser state
  parser_state_t         state_q;
  logic [3:0]            ones_count_q;
  logic [TONE_W-1:0]     discard_count_q;
  logic [6:0]            beat_count_q;

  // configuration in force
  logic                   config_valid_q;
  logic [ITERATION_W-1:0] config_iterations_q;
  logic                   config_warm_q;
  logic                   config_xh_q;
  logic [TONE_W-1:0]      config_first_q;
  logic [TONE_W-1:0]      config_last_q;

  // matrix output register and packet snapshot
  logic                   mat_valid_q;
  logic [WORD_W-1:0]      mat_data_q;
  logic [6:0]             mat_index_q;
  logic [TONE_W-1:0]      mat_tone_q;
  logic [ITERATION_W-1:0] mat_iterations_q;
  logic                   mat_warm_q;
  logic                   mat_xh_q;

  // beat decode
  logic              all_ones;
  logic              preamble_seen;
  logic [TONE_W-1:0] header_tone;
  logic              header_matrix;
  logic              header_config;
  logic              header_good;
  logic              tone_in_range;
  logic              config_good;
  logic              last_beat;

  assign all_ones = &beat;
  assign preamble_seen = ones_count_q >= 4'(PREAMBLE_BEATS);
  assign header_tone = beat[TONE_W-1:0];
  assign header_matrix = beat[47:40] == PKT_MATRIX;
  assign header_config = beat[47:40] == PKT_CONFIG;
  assign header_good = (beat[63:48] == PKT_MARKER) && (header_matrix || header_config) && (beat[39:12] == '0);
  assign tone_in_range = (header_tone >= config_first_q) && (header_tone <= config_last_q);
  assign config_good = (beat[3:0] != '0) && (beat[15:6] == '0) && (beat[31:28] == '0) && (beat[63:44] == '0)
                       && (beat[27:16] <= beat[43:32]);
  assign last_beat = &beat_count_q;

  // actions of a hunting beat
  logic header_seen;
  logic report_discard;
  logic header_rejected;
  logic matrix_unconfigured;
  logic matrix_out_of_range;
  logic matrix_accepted;
  logic config_header;

  assign header_seen = (state_q == HUNT) && beat_valid && !all_ones && preamble_seen;
  assign report_discard = header_seen && (discard_count_q != '0);
  assign header_rejected = header_seen && !report_discard && !header_good;
  assign config_header = header_seen && !report_discard && header_good && header_config;
  assign matrix_unconfigured = header_seen && !report_discard && header_good && header_matrix && !config_valid_q;
  assign matrix_out_of_range = header_seen && !report_discard && header_good && header_matrix && config_valid_q
                               && !tone_in_range;
  assign matrix_accepted = header_seen && !report_discard && header_good && header_matrix && config_valid_q
                           && tone_in_range;

  // parser status
  logic                parser_status_valid;
  logic [STATUS_W-1:0] parser_status_data;
  logic                parser_status_accept;
  logic                config_beat;

  assign config_beat = (state_q == CONFIG) && beat_valid;
  assign parser_status_valid = report_discard || header_rejected || matrix_unconfigured || matrix_out_of_range
                               || config_beat;

  always_comb begin
    parser_status_data = '0;
    if (report_discard) begin
      parser_status_data = {STS_DISCARD, 16'h0, discard_count_q};
    end else if (header_rejected) begin
      parser_status_data = {STS_HEADER, 28'h0};
    end else if (matrix_unconfigured) begin
      parser_status_data = {STS_UNCONFIGURED, 16'h0, header_tone};
    end else if (matrix_out_of_range) begin
      parser_status_data = {STS_RANGE, 16'h0, header_tone};
    end else if (config_good) begin
      parser_status_data = {STS_CONFIG_OK, 22'h0, beat[5], beat[4], beat[3:0]};
    end else begin
      parser_status_data = {STS_CONFIG_BAD, 28'h0};
    end
  end

  // status merge, the older request first
  logic post_older_q;
  logic post_grant;

  assign post_grant = post_valid && (!parser_status_valid || post_older_q);
  assign status_valid = parser_status_valid || post_valid;
  assign status_data = post_grant ? post_data : parser_status_data;
  assign post_ready = status_ready && post_grant;
  assign parser_status_accept = status_ready && parser_status_valid && !post_grant;

  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      post_older_q <= 1'b0;
    end else begin
      post_older_q <= post_valid && !post_ready && (post_older_q || !parser_status_valid);
    end
  end

  // beat consumption
  // An accepted header waits until the previous matrix has left the output register, since it changes the snapshot.
  logic mat_load;

  always_comb begin
    beat_take = 1'b0;
    case (state_q)
      HUNT: begin
        if (!header_seen) begin
          beat_take = 1'b1;
        end else if (config_header) begin
          beat_take = 1'b1;
        end else if (matrix_accepted) begin
          beat_take = !mat_valid_q;
        end else if (!report_discard) begin
          beat_take = parser_status_accept;
        end
      end
      CONFIG: beat_take = parser_status_accept;
      MATRIX: beat_take = !mat_valid_q || mat_ready;
      SKIP: beat_take = 1'b1;
      default: beat_take = 1'b0;
    endcase
  end

  logic beat_pop;

  assign beat_pop = beat_valid && beat_take;
  assign mat_load = beat_pop && (state_q == MATRIX);

  // parser
  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      state_q <= HUNT;
      ones_count_q <= '0;
      discard_count_q <= '0;
      beat_count_q <= '0;
      config_valid_q <= 1'b0;
    end else begin
      case (state_q)
        HUNT: begin
          if (report_discard && parser_status_accept) begin
            discard_count_q <= '0;
          end else if (beat_pop && all_ones) begin
            if (!preamble_seen) begin
              ones_count_q <= ones_count_q + 1'b1;
            end
          end else if (beat_pop && !preamble_seen) begin
            ones_count_q <= '0;
            if (discard_count_q != '1) begin
              discard_count_q <= discard_count_q + 1'b1;
            end
          end else if (beat_pop) begin
            ones_count_q <= '0;
            beat_count_q <= '0;
            if (config_header) begin
              state_q <= CONFIG;
            end else if (matrix_accepted) begin
              state_q <= MATRIX;
            end else if (!header_rejected) begin
              state_q <= SKIP;
            end
          end
        end
        CONFIG: begin
          if (beat_pop) begin
            state_q <= HUNT;
            if (config_good) begin
              config_valid_q <= 1'b1;
            end
          end
        end
        default: begin
          if (beat_pop) begin
            beat_count_q <= beat_count_q + 1'b1;
            if (last_beat) begin
              state_q <= HUNT;
            end
          end
        end
      endcase
    end
  end

  // configuration fields
  always_ff @(posedge clk) begin
    if (config_beat && beat_pop && config_good) begin
      config_iterations_q <= beat[3:0];
      config_warm_q <= beat[4];
      config_xh_q <= beat[5];
      config_first_q <= beat[27:16];
      config_last_q <= beat[43:32];
    end
  end

  // packet snapshot
  always_ff @(posedge clk) begin
    if (matrix_accepted && beat_pop) begin
      mat_tone_q <= header_tone;
      mat_iterations_q <= config_iterations_q;
      mat_warm_q <= config_warm_q;
      mat_xh_q <= config_xh_q;
    end
  end

  // matrix output register
  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      mat_valid_q <= 1'b0;
    end else if (mat_load) begin
      mat_valid_q <= 1'b1;
    end else if (mat_ready) begin
      mat_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mat_load) begin
      mat_data_q <= beat;
      mat_index_q <= beat_count_q;
    end
  end

  assign mat_valid = mat_valid_q;
  assign mat_data = mat_data_q;
  assign mat_index = mat_index_q;
  assign mat_tone = mat_tone_q;
  assign mat_iterations = mat_iterations_q;
  assign mat_warm = mat_warm_q;
  assign mat_xh = mat_xh_q;

endmodule
