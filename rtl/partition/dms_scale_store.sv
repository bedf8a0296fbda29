// Scale beats of the layer, and the scale of the row entering the requantizer
module dms_scale_store
  import dms_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   load,
  input  logic [127:0] beat,
  input  logic [1:0]   group,
  input  logic [2:0]   row,
  output logic [15:0]  scale
);

  logic [127:0] scales [4];
  logic [3:0]   gated_clk;

  for (genvar g = 0; g < 4; g++) begin : g_beats
    dms_clock_gate u_gate (
      .clk(clk),
      .enable(reset | load[g]),
      .test_enable(scan_en),
      .gated_clk(gated_clk[g])
    );

    logic [127:0] stored;

    always_ff @(posedge gated_clk[g]) begin
      stored <= beat;
    end

    assign scales[g] = stored;
  end

  assign scale = scales[group][16*row +: 16];

endmodule
