// Two-flop synchronizer, one bit per lane
module pie_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_data,
  output logic [WIDTH-1:0] sync_data
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_data;
    second_stage <= first_stage;
  end

  assign sync_data = second_stage;

endmodule
