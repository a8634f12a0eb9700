// Unit testbench of pie_async_fifo: two unrelated clocks, random handshakes, each side's reset alone
`timescale 1ns / 1ps

module pie_async_fifo_tb;

  localparam int WIDTH = 32;
  localparam int DEPTH = 8;
  localparam int PHASE_WORDS = 3000;

  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  realtime write_half = 1.0;
  realtime read_half = 0.444;

  always #(write_half) write_clk = ~write_clk;
  always #(read_half) read_clk = ~read_clk;

  logic             write_rst_n = 1'b0;
  logic             read_rst_n = 1'b0;
  logic             write_valid = 1'b0;
  logic             write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic             read_valid;
  logic             read_ready = 1'b0;
  logic [WIDTH-1:0] read_data;

  pie_async_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) dut (
    .write_clk(write_clk),
    .write_rst_n(write_rst_n),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_data(write_data),
    .read_clk(read_clk),
    .read_rst_n(read_rst_n),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_data(read_data)
  );

  int errors = 0;
  int write_density = 70;
  int read_density = 70;
  bit wrong_expectation = 1'b0;

  // writer: numbered words, restarting nothing across resets
  logic [WIDTH-1:0] next_word = 1;
  logic [WIDTH-1:0] first_after_hold = 0;
  bit               write_held = 1'b1;
  int               written = 0;

  always @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      if (write_held) begin
        first_after_hold <= write_data;
      end
      write_held <= 1'b0;
      written <= written + 1;
      next_word <= next_word + 1;
    end else if (dut.write_hold) begin
      write_held <= 1'b1;
    end
    if (!write_valid || write_ready) begin
      write_valid <= ($urandom_range(99) < write_density);
      write_data <= (write_valid && write_ready) ? next_word + 1 : next_word;
    end
  end

  // reader: in order, gaps only across a hold
  logic [WIDTH-1:0] last_read = 0;
  bit               read_held = 1'b1;
  int               read_count = 0;
  int               lost_gaps = 0;

  always @(posedge read_clk) begin
    logic [WIDTH-1:0] expected;
    if (dut.read_hold) begin
      read_held <= 1'b1;
    end
    if (read_valid && read_ready) begin
      expected = read_held ? first_after_hold : last_read + 1;
      if (wrong_expectation) begin
        expected = expected + 1;
      end
      if (read_data !== expected) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR %0t: read %0d, expected %0d (after hold %0b)", $realtime, read_data, expected, read_held);
        end
      end
      if (read_held && (read_data != last_read + 1)) begin
        lost_gaps++;
      end
      last_read <= read_data;
      read_held <= 1'b0;
      read_count <= read_count + 1;
    end
    read_ready <= ($urandom_range(99) < read_density);
  end

  // handshake stability on the write side
  always @(posedge write_clk) begin
    if (write_rst_n && !dut.write_hold && write_ready && dut.write_full) begin
      errors++;
      $display("ERROR %0t: write_ready while full", $realtime);
    end
  end

  task automatic pulse_write_reset(int cycles);
    @(negedge write_clk);
    write_rst_n = 1'b0;
    repeat (cycles) @(negedge write_clk);
    write_rst_n = 1'b1;
  endtask

  task automatic pulse_read_reset(int cycles);
    @(negedge read_clk);
    read_rst_n = 1'b0;
    repeat (cycles) @(negedge read_clk);
    read_rst_n = 1'b1;
  endtask

  task automatic run_phase(string name, realtime write_period, realtime read_period);
    int start_count;
    write_half = write_period / 2.0;
    read_half = read_period / 2.0;
    start_count = read_count;
    for (int burst = 0; burst < 12; burst++) begin
      write_density = $urandom_range(20, 100);
      read_density = $urandom_range(20, 100);
      repeat ($urandom_range(50, 300)) @(posedge write_clk);
      case (burst % 4)
        0: pulse_write_reset($urandom_range(1, 4));
        1: pulse_read_reset($urandom_range(1, 4));
        2: pulse_write_reset($urandom_range(5, 30));
        default: pulse_read_reset($urandom_range(5, 30));
      endcase
    end
    write_density = 60;
    read_density = 100;
    repeat (2000) @(posedge write_clk);
    $display("phase %s: %0d words read", name, read_count - start_count);
    if (read_count - start_count < 200) begin
      errors++;
      $display("ERROR: phase %s moved too few words", name);
    end
  endtask

  // watchdog
  initial begin
    #500000;
    $display("FAIL: pie_async_fifo, watchdog expired");
    $fatal(1, "pie_async_fifo unit testbench hung");
  end

  initial begin
    wrong_expectation = $test$plusargs("wrong_expectation");
    repeat (10) @(posedge write_clk);
    write_rst_n = 1'b1;
    read_rst_n = 1'b1;
    run_phase("write 2.0 ns, read 0.889 ns", 2.0, 0.88889);
    run_phase("write 0.889 ns, read 2.0 ns", 0.88889, 2.0);
    run_phase("write 1.3 ns, read 1.1 ns", 1.3, 1.1);
    run_phase("write 0.7 ns, read 3.1 ns", 0.7, 3.1);

    // drain: every word written since the last hold arrives
    write_density = 0;
    read_density = 100;
    repeat (100) @(posedge write_clk);
    if (read_valid) begin
      errors++;
      $display("ERROR: words left in the FIFO");
    end
    if (last_read != next_word - 1) begin
      errors++;
      $display("ERROR: last word read %0d, last written %0d", last_read, next_word - 1);
    end
    $display("%0d words written, %0d read, %0d resets lost words", written, read_count, lost_gaps);
    if (errors != 0) begin
      $display("FAIL: pie_async_fifo, %0d errors", errors);
      $fatal(1, "pie_async_fifo unit testbench failed");
    end
    $display("PASS: pie_async_fifo");
    $finish;
  end

endmodule
