// Holds pie_top's inputs quiet, applies both resets for their minimum lengths and checks that no control output is X or Z
`timescale 1ns/1ps
module control_known_tb;

  localparam real CLK_HALF_NS = 0.888889 / 2;
  localparam real FAB_HALF_NS = 1.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FAB_RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;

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
  logic [36:0] scan_in = '0;
  wire est_ready;
  wire sts_valid;
  wire [31:0] sts_data;
  wire coef_req_valid;
  wire [1:0] coef_req_op;
  wire [11:0] coef_req_tone;
  wire coef_rd_ready;
  wire coef_wr_valid;
  wire [127:0] coef_wr_data;
  wire [36:0] scan_out;

  pie_top dut (.*);

  always #(CLK_HALF_NS) clk = !clk;
  always #(FAB_HALF_NS) fab_clk = !fab_clk;

  // both resets for their minimum lengths, then released
  bit checking = 0;
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        rst_n <= 1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
        fab_rst_n <= 1;
      end
    join
    checking = 1;
  end

  int core_edges = 0;
  int fab_edges = 0;
  int unknown = 0;

  always @(posedge clk) begin
    if (checking) begin
      core_edges++;
      if ($isunknown({coef_req_valid, coef_req_op, coef_rd_ready, coef_wr_valid})) begin
        if (unknown < 10) begin
          $display("clk edge %0d: coef_req_valid %b coef_req_op %b coef_rd_ready %b coef_wr_valid %b", core_edges,
                   coef_req_valid, coef_req_op, coef_rd_ready, coef_wr_valid);
        end
        unknown++;
      end
    end
  end

  always @(posedge fab_clk) begin
    if (checking) begin
      fab_edges++;
      if ($isunknown({est_ready, sts_valid})) begin
        if (unknown < 10) begin
          $display("fab_clk edge %0d: est_ready %b sts_valid %b", fab_edges, est_ready, sts_valid);
        end
        unknown++;
      end
    end
  end

  initial begin
    wait (checking);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("control outputs: %0d clk edges and %0d fab_clk edges checked, %0d unknown", core_edges, fab_edges, unknown);
    $finish;
  end

endmodule
