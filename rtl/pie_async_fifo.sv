// Asynchronous FIFO with Gray-coded pointers and a reset handshake between its two sides
//
// Either side's reset holds both sides. The side in reset raises a request that the other side sees through a
// synchronizer and echoes back, and each side zeroes its pointer only once it knows the other side is held, so the
// other side never reads a pointer in mid-jump. A side leaves its hold one extra cycle after the other side's
// request falls, because the request and the zeroed pointer cross on separate synchronizers.
module pie_async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  // DEPTH must be a power of two, 2 or more
  function automatic int address_width(int depth);
    int width;
    width = 0;
    while ((1 << width) < depth) begin
      width++;
    end
    return width;
  endfunction

  localparam int ADDRESS_W = address_width(DEPTH);
  localparam logic [ADDRESS_W:0] FULL_PATTERN = (ADDRESS_W + 1)'(3) << (ADDRESS_W - 1);

  typedef logic [ADDRESS_W:0] pointer_t;

  function automatic pointer_t gray(pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  // storage, written in the write domain
  logic [WIDTH-1:0] memory [DEPTH];

  // write side state
  logic     write_request_q;
  logic     read_request_seen;
  logic     read_request_seen_q;
  logic     write_acknowledge_seen;
  logic     write_hold;
  logic     write_clear;
  pointer_t write_binary_q;
  pointer_t write_gray_q;
  pointer_t write_binary_next;
  pointer_t read_gray_seen;
  logic     write_full;
  logic     write_accept;

  // read side state
  logic     read_request_q;
  logic     write_request_seen;
  logic     write_request_seen_q;
  logic     read_acknowledge_seen;
  logic     read_hold;
  logic     read_clear;
  pointer_t read_binary_q;
  pointer_t read_gray_q;
  pointer_t read_binary_next;
  pointer_t write_gray_seen;
  logic     read_accept;

  // crossings
  pie_sync #(
    .WIDTH(ADDRESS_W + 1)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .async_data(write_gray_q),
    .sync_data(write_gray_seen)
  );

  pie_sync #(
    .WIDTH(ADDRESS_W + 1)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .async_data(read_gray_q),
    .sync_data(read_gray_seen)
  );

  pie_sync u_write_request_sync (
    .clk(read_clk),
    .async_data(write_request_q),
    .sync_data(write_request_seen)
  );

  pie_sync u_read_request_sync (
    .clk(write_clk),
    .async_data(read_request_q),
    .sync_data(read_request_seen)
  );

  pie_sync u_write_acknowledge_sync (
    .clk(write_clk),
    .async_data(write_request_seen),
    .sync_data(write_acknowledge_seen)
  );

  pie_sync u_read_acknowledge_sync (
    .clk(read_clk),
    .async_data(read_request_seen),
    .sync_data(read_acknowledge_seen)
  );

  // write side reset handshake
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_request_q <= 1'b1;
    end else if (write_acknowledge_seen) begin
      write_request_q <= 1'b0;
    end
  end

  always_ff @(posedge write_clk) begin
    read_request_seen_q <= read_request_seen;
  end

  assign write_hold = !write_rst_n || write_request_q || write_acknowledge_seen || read_request_seen
                      || read_request_seen_q;
  assign write_clear = write_acknowledge_seen || read_request_seen;

  // write pointer
  assign write_full = (write_gray_q ^ read_gray_seen) == FULL_PATTERN;
  assign write_ready = !write_hold && !write_full;
  assign write_accept = write_valid && write_ready;
  assign write_binary_next = write_binary_q + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else if (write_accept) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= gray(write_binary_next);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      memory[write_binary_q[ADDRESS_W-1:0]] <= write_data;
    end
  end

  // read side reset handshake
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_request_q <= 1'b1;
    end else if (read_acknowledge_seen) begin
      read_request_q <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    write_request_seen_q <= write_request_seen;
  end

  assign read_hold = !read_rst_n || read_request_q || read_acknowledge_seen || write_request_seen
                     || write_request_seen_q;
  assign read_clear = read_acknowledge_seen || write_request_seen;

  // read pointer
  assign read_valid = !read_hold && (read_gray_q != write_gray_seen);
  assign read_accept = read_valid && read_ready;
  assign read_binary_next = read_binary_q + 1'b1;
  assign read_data = memory[read_binary_q[ADDRESS_W-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else if (read_accept) begin
      read_binary_q <= read_binary_next;
      read_gray_q <= gray(read_binary_next);
    end
  end

endmodule
