// Two-stage synchronizer for a level from another clock domain
module dms_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage_1;

  always_ff @(posedge clk) begin
    stage_1 <= async_in;
    sync_out <= stage_1;
  end

endmodule
