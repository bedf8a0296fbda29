// Reset synchronizer with no asynchronous clear, so the reset is asserted and
// released at clock edges. Scan mode takes the pin straight to the domain.
module dms_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= reset_pin_n;
    stage_2 <= stage_1;
  end

  assign reset_n = test_mode ? reset_pin_n : stage_2;

endmodule
