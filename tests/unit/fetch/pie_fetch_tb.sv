// Fetch latency of pie_top: clock edges from the bank request register to the element operand register
`timescale 1ns/1ps
module pie_fetch_tb;
  import pie_pkg::*;

  localparam real CLK_HALF_NS = 0.4;
  localparam real FAB_HALF_NS = 1.0;
  localparam int RESET_CYCLES = 32;
  localparam int WAIT_EDGES = 16;

  logic clk = 0;
  logic fab_clk = 0;
  logic rst_n = 0;
  logic fab_rst_n = 0;
  logic est_valid = 0;
  logic [63:0] est_data = '0;
  logic sts_ready = 1;
  logic coef_req_ready = 1;
  logic coef_rd_valid = 0;
  logic [127:0] coef_rd_data = '0;
  logic coef_wr_ready = 1;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire est_ready;
  wire sts_valid;
  wire [31:0] sts_data;
  wire coef_req_valid;
  wire [1:0] coef_req_op;
  wire [11:0] coef_req_tone;
  wire coef_rd_ready;
  wire coef_wr_valid;
  wire [127:0] coef_wr_data;
  wire [SCAN_CHAINS-1:0] scan_out;

  pie_top dut (.*);

  always #(CLK_HALF_NS) clk = !clk;
  always #(FAB_HALF_NS) fab_clk = !fab_clk;

  // The sequencer idles without packets. The bank requests, the broadcast select and the entry select of every
  // tile are forced from here, so that only the fetch path's own registers and gates set the timing.
  logic                   request_valid [BANKS];
  logic                   request_write;
  logic [BANK_ADDR_W-1:0] request_address;
  logic [WORD_W-1:0]      request_data;
  logic [2:0]             select;
  logic [2*ENTRY_W-1:0]   operand [TILES][P];

  `define BANK_REQUEST(b) \
    force dut.u_bank``b.req_valid = request_valid[b]; \
    force dut.u_bank``b.req_write = request_write; \
    force dut.u_bank``b.req_address = request_address; \
    force dut.u_bank``b.req_data = request_data;
  `define TILE_SELECT(t) \
    force dut.u_tile``t.ctl_half = 1'b0; \
    force dut.u_tile``t.ctl_conj = 1'b0;
  `define TILE_OPERANDS(t) \
    assign operand[t][0] = dut.u_tile``t.g_element[0].u_element.operand_a; \
    assign operand[t][1] = dut.u_tile``t.g_element[1].u_element.operand_a;

  `TILE_OPERANDS(0)
  `TILE_OPERANDS(1)
  `TILE_OPERANDS(2)
  `TILE_OPERANDS(3)
  `TILE_OPERANDS(4)
  `TILE_OPERANDS(5)
  `TILE_OPERANDS(6)
  `TILE_OPERANDS(7)

  initial begin
    request_valid = '{default: 1'b0};
    request_write = 0;
    request_address = '0;
    request_data = '0;
    select = '0;
    `BANK_REQUEST(0)
    `BANK_REQUEST(1)
    `BANK_REQUEST(2)
    `BANK_REQUEST(3)
    `BANK_REQUEST(4)
    `BANK_REQUEST(5)
    `BANK_REQUEST(6)
    `BANK_REQUEST(7)
    force dut.u_shuffle.broadcast_select = select;
    `TILE_SELECT(0)
    `TILE_SELECT(1)
    `TILE_SELECT(2)
    `TILE_SELECT(3)
    `TILE_SELECT(4)
    `TILE_SELECT(5)
    `TILE_SELECT(6)
    `TILE_SELECT(7)
  end

  // one request of a bank, asked for in the cycle that ends at the next edge
  task automatic request(int bank, logic write, logic [BANK_ADDR_W-1:0] address, logic [WORD_W-1:0] data);
    @(posedge clk);
    #(CLK_HALF_NS / 2);
    request_valid[bank] = 1;
    request_write = write;
    request_address = address;
    request_data = data;
    @(posedge clk);
    #(CLK_HALF_NS / 2);
    request_valid[bank] = 0;
  endtask

  int worst = 0;
  int measured = 0;
  int missing = 0;

  initial begin
    logic [WORD_W-1:0] word;
    logic [BANK_ADDR_W-1:0] address;
    int seen [TILES][P];

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1;
    fab_rst_n = 1;
    repeat (RESET_CYCLES) @(posedge clk);

    for (int bank = 0; bank < BANKS; bank++) begin
      // a word of its own in the bank, then a read of it with the broadcast on that bank
      address = BANK_ADDR_W'(8'h35 + 16 * bank);
      word = {16'h5a00 + 16'(bank), 16'h0c3f, 16'h3c00 + 16'(bank), 16'ha1e7 ^ 16'(address)};
      select = 3'(bank);
      request(bank, 1, address, word);
      repeat (4) @(posedge clk);

      // The read's address is in the request register from the edge that ends its cycle, edge 0.
      @(posedge clk);
      #(CLK_HALF_NS / 2);
      request_valid[bank] = 1;
      request_write = 0;
      request_address = address;
      seen = '{default: 0};
      for (int edge_count = 0; edge_count <= WAIT_EDGES; edge_count++) begin
        @(posedge clk);
        #(CLK_HALF_NS / 2);
        if (edge_count == 0) begin
          request_valid[bank] = 0;
          continue;
        end
        for (int tile = 0; tile < TILES; tile++) begin
          for (int element = 0; element < P; element++) begin
            if (!seen[tile][element] && operand[tile][element] === word[2*ENTRY_W-1:0]) begin
              seen[tile][element] = edge_count;
            end
          end
        end
      end

      for (int tile = 0; tile < TILES; tile++) begin
        for (int element = 0; element < P; element++) begin
          if (!seen[tile][element]) begin
            $display("fetch bank %0d tile %0d element %0d: no arrival within %0d edges", bank, tile, element,
                     WAIT_EDGES);
            missing++;
          end else begin
            measured++;
            worst = (seen[tile][element] > worst) ? seen[tile][element] : worst;
            if (tile == 0 && element == 0) begin
              $display("fetch bank %0d tile 0 element 0: %0d edges", bank, seen[tile][element]);
            end
          end
        end
      end
    end

    $display("fetch latency: %0d edges at most over %0d paths, %0d without arrival", worst, measured, missing);
    $finish;
  end

endmodule
