// Coefficient store model with protocol checks: atomic commit, abort, and stalls set by the testbench
module pie_coef_store
  import pie_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          check_enable,
  input  logic          hold_req,
  input  logic          hold_rd,
  input  logic          hold_wr,

  input  logic          coef_req_valid,
  output logic          coef_req_ready,
  input  logic [1:0]    coef_req_op,
  input  logic [11:0]   coef_req_tone,
  output logic          coef_rd_valid,
  input  logic          coef_rd_ready,
  output logic [127:0]  coef_rd_data,
  input  logic          coef_wr_valid,
  output logic          coef_wr_ready,
  input  logic [127:0]  coef_wr_data,

  output logic          commit_event,
  output logic [11:0]   commit_tone,
  output logic [8191:0] commit_old,
  output logic [8191:0] commit_new,
  output logic          read_open,
  output int            read_count,
  output logic          write_open,
  output int            write_count,
  output int            requests,
  output int            errors
);

  logic [8191:0] matrices [int];

  // Loop bounds are variables so that the compiler keeps the matrix loops rolled.
  int order = ORDER;
  int entries = ORDER * ORDER;
  int beats = COEF_BEATS;
  logic [8191:0] read_matrix;
  logic [8191:0] write_matrix;
  logic [11:0]   write_tone;
  logic          abort_due;
  logic          reset_seen;
  logic          core_was_low;
  logic          request_waiting;
  logic [13:0]   request_held;
  logic          write_waiting;
  logic [127:0]  write_held;
  logic          read_is_open;
  int            read_beats;
  logic          write_is_open;
  int            write_beats;
  int            request_total;
  int            error_total;

  initial begin
    coef_req_ready = 1'b0;
    coef_rd_valid = 1'b0;
    coef_rd_data = '0;
    coef_wr_ready = 1'b0;
    commit_event = 1'b0;
    commit_tone = '0;
    commit_old = '0;
    commit_new = '0;
    read_open = 1'b0;
    read_count = 0;
    write_open = 1'b0;
    write_count = 0;
    requests = 0;
    errors = 0;
    abort_due = 1'b0;
    reset_seen = 1'b0;
    core_was_low = 1'b1;
    read_is_open = 1'b0;
    read_beats = 0;
    write_is_open = 1'b0;
    write_beats = 0;
    request_total = 0;
    error_total = 0;
    request_waiting = 1'b0;
    write_waiting = 1'b0;
  end

  function automatic logic [8191:0] initial_matrix(input int tone);
    logic [8191:0] matrix;
    int real_part;
    int imag_part;
    for (int r = 0; r < order; r++) begin
      for (int c = 0; c < order; c++) begin
        real_part = ((tone * 37 + r * 11 + c * 5) % 97 - 48) * 8;
        imag_part = ((tone * 13 + r * 7 + c * 19) % 89 - 44) * 8;
        if (r == c) begin
          real_part += 'h2000;
        end
        matrix[32 * (16 * r + c) +: 32] = {real_part[15:0], imag_part[15:0]};
      end
    end
    return matrix;
  endfunction

  function automatic logic [8191:0] stored(input logic [11:0] tone);
    if (matrices.exists(int'(tone))) begin
      return matrices[int'(tone)];
    end
    return initial_matrix(int'(tone));
  endfunction

  task automatic fail(input string message);
    $display("STORE ERROR at %0.1f ns: %s", $realtime, message);
    error_total = error_total + 1;
  endtask

  always @(posedge clk) begin
    commit_event <= 1'b0;
    // Requests that the port makes before its reset acts are ordinary ones, so abort is due from the end of
    // the reset.
    if (!rst_n) begin
      reset_seen = 1'b1;
      core_was_low = 1'b1;
    end else if (core_was_low) begin
      abort_due = 1'b1;
      core_was_low = 1'b0;
    end

    // unknown controls
    if (check_enable && ($isunknown(coef_req_valid) || $isunknown(coef_wr_valid) || $isunknown(coef_rd_ready))) begin
      fail("coefficient port control is unknown");
    end
    if (check_enable && ((coef_req_valid === 1'b1 && $isunknown({coef_req_op, coef_req_tone}))
                         || (coef_wr_valid === 1'b1 && $isunknown(coef_wr_data)))) begin
      fail("coefficient request or write data unknown while valid");
    end

    // stable request and write data while not ready
    if (check_enable && !reset_seen) begin
      if (request_waiting && (!coef_req_valid || {coef_req_op, coef_req_tone} != request_held)) begin
        fail("coef_req changed before it was accepted");
      end
      if (write_waiting && (!coef_wr_valid || coef_wr_data != write_held)) begin
        fail("coef_wr changed before it was accepted");
      end
    end
    request_waiting = coef_req_valid && !coef_req_ready;
    request_held = {coef_req_op, coef_req_tone};
    write_waiting = coef_wr_valid && !coef_wr_ready;
    write_held = coef_wr_data;
    if (rst_n) begin
      reset_seen = 1'b0;
    end

    // read beats
    if (check_enable && coef_rd_ready && !read_is_open) begin
      fail("coef_rd_ready is high with no read open");
    end
    if (coef_rd_valid && coef_rd_ready) begin
      read_beats = read_beats + 1;
      if (read_beats == COEF_BEATS) begin
        read_is_open = 1'b0;
        coef_rd_valid <= 1'b0;
      end else begin
        coef_rd_valid <= !hold_rd;
        coef_rd_data <= read_matrix[128 * read_beats +: 128];
      end
    end else if (read_is_open && !coef_rd_valid && !hold_rd) begin
      coef_rd_valid <= 1'b1;
    end

    // write beats
    if (check_enable && coef_wr_valid && !write_is_open) begin
      fail("write beat offered with no write open");
    end
    if (coef_wr_valid && coef_wr_ready && write_is_open) begin
      if (write_beats == COEF_BEATS) begin
        fail("more than 64 write beats");
      end else begin
        write_matrix[128 * write_beats +: 128] = coef_wr_data;
        write_beats = write_beats + 1;
      end
    end

    // requests
    if (check_enable && coef_req_valid && (read_is_open || write_is_open) && coef_req_op != COEF_ABORT
        && !(write_is_open && coef_req_op == COEF_COMMIT)) begin
      fail($sformatf("request %0d while a transfer is open", coef_req_op));
    end
    if (coef_req_valid && coef_req_ready) begin
      request_total = request_total + 1;
      if (abort_due && coef_req_op != COEF_ABORT) begin
        fail($sformatf("request %0d before the abort that follows a core reset", coef_req_op));
      end
      case (coef_req_op)
        COEF_READ: begin
          read_is_open = 1'b1;
          read_beats = 0;
          read_matrix = stored(coef_req_tone);
          coef_rd_valid <= !hold_rd;
          coef_rd_data <= read_matrix[127:0];
        end
        COEF_WRITE: begin
          write_is_open = 1'b1;
          write_beats = 0;
          write_tone = coef_req_tone;
        end
        COEF_COMMIT: begin
          if (!write_is_open) begin
            fail("commit without a write");
          end else if (write_beats != COEF_BEATS) begin
            fail($sformatf("commit of a short write (%0d beats), not committed", write_beats));
          end else if (coef_req_tone != write_tone) begin
            fail($sformatf("commit of tone %0d for a write of tone %0d", coef_req_tone, write_tone));
          end else begin
            commit_event <= 1'b1;
            commit_tone <= write_tone;
            commit_old <= stored(write_tone);
            commit_new <= write_matrix;
            matrices[int'(write_tone)] = write_matrix;
          end
          write_is_open = 1'b0;
        end
        default: begin
          if (coef_req_tone != 0) begin
            fail("abort with a nonzero tone");
          end
          read_is_open = 1'b0;
          write_is_open = 1'b0;
          coef_rd_valid <= 1'b0;
          abort_due = 1'b0;
        end
      endcase
    end

    // nothing is accepted before the first reset has acted, so a random start state can't open a transfer
    coef_req_ready <= !hold_req && check_enable;
    coef_wr_ready <= !hold_wr && check_enable;
    read_open <= read_is_open;
    read_count <= read_beats;
    write_open <= write_is_open;
    write_count <= write_beats;
    requests <= request_total;
    errors <= error_total;
  end

endmodule
