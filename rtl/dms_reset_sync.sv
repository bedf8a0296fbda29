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
  logic test_mode_n;

  always_ff @(posedge clk) begin
    stage_1 <= reset_pin_n;
    stage_2 <= stage_1;
  end

  // The bypass is built from kit cells rather than left to synthesis, which
  // mapped it into one OA222 whose pin input stays sensitized with test_mode
  // held at 0. In this form a constant test_mode cuts the unused input, so
  // the functional mode has no path from the pin past the first stage.
  INVx1_ASAP7_75t_L u_test_mode_n (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(reset_pin_n),
    .B1(test_mode_n),
    .B2(stage_2),
    .Y(reset_n)
  );

endmodule
