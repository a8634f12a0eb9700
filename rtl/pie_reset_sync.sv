// Reset synchronizer of three plain flops, active low
module pie_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic sync_rst_n
);

  logic [2:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[1:0], raw_rst_n};
  end

  assign sync_rst_n = stages[2];

endmodule
