// Coefficient-store port: warm-start reads, drains with commit, abort after reset
//
// The port runs one transfer at a time from the sequencer's commands and starts with an abort after every
// reset. Reads split each 128-bit beat into two bank words. Drains read the result bank one word a cycle into two
// beat buffers, plain or conjugate-transposed, hand complete beats to the write register, then commit and post
// the commit status. Every pin is a flop, and the ready inputs reach only the valid flops, which is why the
// write and request registers take a new value only while their valid is low.
module pie_coef_port
  import pie_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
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
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic                   cmd_write,
  input  logic [TONE_W-1:0]      cmd_tone,
  input  logic                   cmd_xh,
  input  logic [ITERATION_W-1:0] cmd_iterations,
  input  logic                   cmd_warm,
  output logic                   rd_word_valid,
  output logic [6:0]             rd_word_index,
  output logic [WORD_W-1:0]      rd_word_data,
  output logic                   read_done,
  output logic                   drain_read_valid,
  output logic [6:0]             drain_read_index,
  input  logic [WORD_W-1:0]      drain_read_data,
  output logic                   drain_done,
  output logic                   post_valid,
  input  logic                   post_ready,
  output logic [STATUS_W-1:0]    post_data
);

  localparam int ENTRY_BITS = 2 * ENTRY_W;
  localparam int LANES = COEF_BEAT_W / ENTRY_BITS;
  localparam int FETCH_LATENCY = 3;

  typedef logic signed [ENTRY_W-1:0] part_t;
  typedef logic [LANES-1:0][ENTRY_BITS-1:0] beat_t;

  typedef enum logic [3:0] {
    ABORT_REQUEST,
    ABORT_WAIT,
    IDLE,
    READ_REQUEST,
    READ_WAIT,
    READ_DATA,
    WRITE_REQUEST,
    WRITE_WAIT,
    WRITE_DATA,
    COMMIT_REQUEST,
    COMMIT_WAIT,
    POST
  } port_state_t;

  function automatic logic [ENTRY_BITS-1:0] conjugate(logic [ENTRY_BITS-1:0] entry);
    part_t imag;
    imag = entry[ENTRY_W-1:0];
    return {entry[ENTRY_BITS-1:ENTRY_W], (imag == ENTRY_MIN) ? ENTRY_MAX : -imag};
  endfunction

  port_state_t       state_q;
  logic [TONE_W-1:0] tone_q;
  logic              xh_q;
  logic              command_accept;

  assign cmd_ready = state_q == IDLE;
  assign command_accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (command_accept) begin
      tone_q <= cmd_tone;
      xh_q <= cmd_xh;
    end
  end

  // configuration of a drained tone, for its commit status
  logic [ITERATION_W-1:0] iterations_q;
  logic                   warm_q;
  logic                   config_clk;

  pie_clock_gate u_config_gate (
    .clk(clk),
    .enable(command_accept),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    iterations_q <= cmd_iterations;
    warm_q <= cmd_warm;
  end

  // request pins
  logic              request_valid_q;
  logic [1:0]        request_op_q;
  logic [TONE_W-1:0] request_tone_q;
  logic              request_accepted_q;
  logic              request_load;
  logic [1:0]        request_op;

  always_comb begin
    request_load = 1'b1;
    request_op = COEF_ABORT;
    case (state_q)
      ABORT_REQUEST: request_op = COEF_ABORT;
      READ_REQUEST: request_op = COEF_READ;
      WRITE_REQUEST: request_op = COEF_WRITE;
      COMMIT_REQUEST: request_op = COEF_COMMIT;
      default: request_load = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_accepted_q <= 1'b0;
    end else begin
      request_valid_q <= (request_valid_q && !coef_req_ready) || request_load;
      request_accepted_q <= request_valid_q && coef_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_op_q <= request_op;
      request_tone_q <= (state_q == ABORT_REQUEST) ? '0 : tone_q;
    end
  end

  assign coef_req_valid = request_valid_q;
  assign coef_req_op = request_op_q;
  assign coef_req_tone = request_tone_q;

  // read beats, two bank words each
  // The capture register loads whenever ready is high, so ready drops for one cycle after every beat to hold it.
  logic                   read_ready_q;
  logic                   capture_valid_q;
  logic                   high_pending_q;
  logic [COEF_BEAT_W-1:0] read_beat_q;
  logic [6:0]             read_count_q;
  logic                   read_taking;
  logic                   read_finished;

  assign read_taking = (state_q == READ_DATA) && !read_count_q[6]
                       && !((read_count_q == 7'd63) && (capture_valid_q || high_pending_q));
  assign read_finished = (state_q == READ_DATA) && read_count_q[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready_q <= 1'b0;
      capture_valid_q <= 1'b0;
      high_pending_q <= 1'b0;
    end else begin
      read_ready_q <= read_taking && !(read_ready_q && coef_rd_valid);
      capture_valid_q <= read_ready_q && coef_rd_valid;
      high_pending_q <= capture_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_ready_q) begin
      read_beat_q <= coef_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count_q <= '0;
    end else if (state_q != READ_DATA) begin
      read_count_q <= '0;
    end else if (high_pending_q) begin
      read_count_q <= read_count_q + 1'b1;
    end
  end

  assign coef_rd_ready = read_ready_q;
  assign rd_word_valid = capture_valid_q || high_pending_q;
  assign rd_word_index = {read_count_q[5:0], high_pending_q};
  assign rd_word_data = high_pending_q ? read_beat_q[COEF_BEAT_W-1:WORD_W] : read_beat_q[WORD_W-1:0];
  assign read_done = read_finished;

  // drain reads
  // A beat's first read waits for a free buffer, and a buffer counts as free in the cycle its beat moves on.
  logic       drain_active;
  logic       write_open;
  logic [8:0] issue_count_q;
  logic [7:0] issue_step;
  logic       issue_finished;
  logic       issue_first;
  logic       issue_buffer;
  logic [3:0] issue_lanes;
  logic [1:0] buffer_free;
  logic       load_out;
  logic       head_q;

  assign drain_active = (state_q == WRITE_REQUEST) || (state_q == WRITE_WAIT) || (state_q == WRITE_DATA);
  assign write_open = state_q == WRITE_DATA;
  assign issue_step = issue_count_q[7:0];
  assign issue_finished = xh_q ? issue_count_q[8] : issue_count_q[7];
  assign issue_first = xh_q ? (issue_step[1:0] == 2'd0) : !issue_step[0];
  assign issue_buffer = xh_q ? issue_step[2] : issue_step[1];
  assign issue_lanes = xh_q ? (4'b0001 << issue_step[1:0]) : (issue_step[0] ? 4'b1100 : 4'b0011);

  // transposed drains read word {row 4q + e, pair r / 2} for entry e of beat 4r + q
  assign drain_read_index = xh_q ? {issue_step[3:0], issue_step[7:5]} : issue_step[6:0];
  assign drain_read_valid = drain_active && !issue_finished && (!issue_first || buffer_free[issue_buffer]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_count_q <= '0;
    end else if (!drain_active) begin
      issue_count_q <= '0;
    end else if (drain_read_valid) begin
      issue_count_q <= issue_count_q + 1'b1;
    end
  end

  // fetch tags, aligned with drain_read_data
  logic [FETCH_LATENCY-1:0]      tag_valid_q;
  logic [FETCH_LATENCY-1:0]      tag_buffer_q;
  logic [FETCH_LATENCY-1:0]      tag_half_q;
  logic [FETCH_LATENCY-1:0][3:0] tag_lanes_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[FETCH_LATENCY-2:0], drain_read_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_buffer_q <= {tag_buffer_q[FETCH_LATENCY-2:0], issue_buffer};
    tag_half_q <= {tag_half_q[FETCH_LATENCY-2:0], issue_step[4]};
    tag_lanes_q <= {tag_lanes_q[FETCH_LATENCY-2:0], issue_lanes};
  end

  logic                  arrival;
  logic                  arrival_buffer;
  logic [3:0]            arrival_lanes;
  logic [ENTRY_BITS-1:0] arrival_entry;
  beat_t                 arrival_beat;

  assign arrival = tag_valid_q[FETCH_LATENCY-1];
  assign arrival_buffer = tag_buffer_q[FETCH_LATENCY-1];
  assign arrival_lanes = tag_lanes_q[FETCH_LATENCY-1];
  assign arrival_entry = tag_half_q[FETCH_LATENCY-1] ? drain_read_data[WORD_W-1:ENTRY_BITS]
                                                     : drain_read_data[ENTRY_BITS-1:0];
  assign arrival_beat = xh_q ? {LANES{conjugate(arrival_entry)}} : {drain_read_data, drain_read_data};

  // beat buffers
  beat_t      buffer_q [2];
  logic [1:0] allocated_q;
  logic [3:0] filled_q [2];
  logic [3:0] head_arrival_lanes;
  logic       head_complete;
  logic [6:0] out_count_q;
  logic       write_valid_q;
  beat_t      write_beat_q;
  beat_t      out_beat;

  assign head_arrival_lanes = (arrival && (arrival_buffer == head_q)) ? arrival_lanes : 4'b0000;
  assign head_complete = allocated_q[head_q] && (&(filled_q[head_q] | head_arrival_lanes));
  assign load_out = write_open && !write_valid_q && head_complete;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic release_buffer;
    logic allocate_buffer;

    assign release_buffer = load_out && (head_q == 1'(buffer));
    assign allocate_buffer = drain_read_valid && issue_first && (issue_buffer == 1'(buffer));
    assign buffer_free[buffer] = !allocated_q[buffer] || release_buffer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        allocated_q[buffer] <= 1'b0;
        filled_q[buffer] <= '0;
      end else begin
        allocated_q[buffer] <= (allocated_q[buffer] && !release_buffer) || allocate_buffer;
        if (release_buffer) begin
          filled_q[buffer] <= '0;
        end else if (arrival && (arrival_buffer == 1'(buffer))) begin
          filled_q[buffer] <= filled_q[buffer] | arrival_lanes;
        end
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        if (arrival && (arrival_buffer == 1'(buffer)) && arrival_lanes[lane]) begin
          buffer_q[buffer][lane] <= arrival_beat[lane];
        end
      end
    end
  end

  // write register, loaded only while its valid is low
  for (genvar lane = 0; lane < LANES; lane++) begin : g_out_lane
    assign out_beat[lane] = head_arrival_lanes[lane] ? arrival_beat[lane] : buffer_q[head_q][lane];
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      write_beat_q <= out_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      head_q <= 1'b0;
      out_count_q <= '0;
    end else begin
      write_valid_q <= (write_valid_q && !coef_wr_ready) || load_out;
      if (!drain_active) begin
        head_q <= 1'b0;
        out_count_q <= '0;
      end else if (load_out) begin
        head_q <= !head_q;
        out_count_q <= out_count_q + 1'b1;
      end
    end
  end

  assign coef_wr_valid = write_valid_q;
  assign coef_wr_data = write_beat_q;

  // commit status
  logic post_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid_q <= 1'b0;
    end else if ((state_q == COMMIT_WAIT) && request_accepted_q) begin
      post_valid_q <= 1'b1;
    end else if (post_ready) begin
      post_valid_q <= 1'b0;
    end
  end

  assign post_valid = post_valid_q;
  assign post_data = {STS_COMMIT, 10'h0, xh_q, warm_q, iterations_q, tone_q};
  assign drain_done = (state_q == COMMIT_WAIT) && request_accepted_q;

  // transfer sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= ABORT_REQUEST;
    end else begin
      case (state_q)
        ABORT_REQUEST: state_q <= ABORT_WAIT;
        ABORT_WAIT: begin
          if (request_accepted_q) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (command_accept) begin
            state_q <= cmd_write ? WRITE_REQUEST : READ_REQUEST;
          end
        end
        READ_REQUEST: state_q <= READ_WAIT;
        READ_WAIT: begin
          if (request_accepted_q) begin
            state_q <= READ_DATA;
          end
        end
        READ_DATA: begin
          if (read_finished) begin
            state_q <= IDLE;
          end
        end
        WRITE_REQUEST: state_q <= WRITE_WAIT;
        WRITE_WAIT: begin
          if (request_accepted_q) begin
            state_q <= WRITE_DATA;
          end
        end
        WRITE_DATA: begin
          if (out_count_q[6] && !write_valid_q) begin
            state_q <= COMMIT_REQUEST;
          end
        end
        COMMIT_REQUEST: state_q <= COMMIT_WAIT;
        COMMIT_WAIT: begin
          if (request_accepted_q) begin
            state_q <= POST;
          end
        end
        POST: begin
          if (post_valid_q && post_ready) begin
            state_q <= IDLE;
          end
        end
        default: state_q <= ABORT_REQUEST;
      endcase
    end
  end

endmodule
