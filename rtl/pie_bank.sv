// Matrix bank: one fakeram_256x64 macro between its request and read data registers
//
// A request is registered at the edge that ends its cycle and reaches the macro at the next edge, so a read asked
// for in cycle n has read_data valid in cycle n + 3. The read data register loads only in the cycle after the macro
// did a read and then holds its word until the next read. The request and read data registers are clock gated.
module pie_bank
  import pie_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   req_valid,
  input  logic                   req_write,
  input  logic [BANK_ADDR_W-1:0] req_address,
  input  logic [WORD_W-1:0]      req_data,
  output logic [WORD_W-1:0]      read_data
);

  // request register
  logic                   request_clk;
  logic                   valid_q;
  logic                   write_q;
  logic [BANK_ADDR_W-1:0] address_q;
  logic [WORD_W-1:0]      data_q;

  pie_clock_gate u_request_gate (
    .clk(clk),
    .enable(req_valid),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  // valid follows req_valid, which is low while the sequencer is in reset
  always_ff @(posedge clk) begin
    valid_q <= req_valid;
  end

  always_ff @(posedge request_clk) begin
    write_q <= req_write;
    address_q <= req_address;
    data_q <= req_data;
  end

  // macro
  logic [WORD_W-1:0] macro_data;

  fakeram_256x64 u_macro (
    .rd_out(macro_data),
    .addr_in(address_q),
    .we_in(write_q),
    .wd_in(data_q),
    .clk(clk),
    .ce_in(valid_q)
  );

  // read data register
  logic macro_read_q;
  logic read_clk;

  always_ff @(posedge clk) begin
    macro_read_q <= valid_q && !write_q;
  end

  pie_clock_gate u_read_gate (
    .clk(clk),
    .enable(macro_read_q),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
