// The MAC array of eight output-channel rows by LANE_COLUMNS position columns.
// All lanes share the weight beat, the low half in its first cycle and the
// high half in its second. Each column stages two activation words, the one
// in use and the next, and picks one byte a cycle for its eight lanes.
module dms_lane_array
  import dms_pkg::*;
#(
  parameter int COLUMNS = LANE_COLUMNS
) (
  input  logic                                              clk,
  input  logic                                              reset,
  input  logic                                              scan_en,
  input  logic                                              weight_load,
  input  logic [127:0]                                      weight_beat,
  input  logic [63:0]                                       read_data,
  input  logic [COLUMNS-1:0][1:0]                           staging_load,
  input  logic                                              activation_slot,
  input  logic [2:0]                                        activation_byte,
  input  logic                                              half_advance,
  input  logic                                              acc_enable,
  input  logic                                              acc_clear,
  input  logic                                              drain_copy,
  output logic [COLUMNS-1:0][LANE_ROWS-1:0][ACC_WIDTH-1:0]  drained
);

  // Lane weight register. The beat is held as the high half and the half in
  // use, into which the high half moves for the beat's second cycle, so that
  // no select stands between the register and the multipliers.
  logic         weight_clk;
  logic         half_clk;
  logic [63:0]  weight_high;
  logic [63:0]  weight_half;
  logic [127:0] lane_weight;

  dms_clock_gate u_weight_gate (
    .clk(clk),
    .enable(reset | weight_load),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  dms_clock_gate u_half_gate (
    .clk(clk),
    .enable(reset | weight_load | half_advance),
    .test_enable(scan_en),
    .gated_clk(half_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_high <= weight_beat[127:64];
  end

  always_ff @(posedge half_clk) begin
    weight_half <= weight_load ? weight_beat[63:0] : weight_high;
  end

  assign lane_weight = {weight_high, weight_half};

  for (genvar c = 0; c < COLUMNS; c++) begin : g_columns

    // Staging words
    logic [1:0]  staging_clk;
    logic [63:0] staging [2];
    logic [7:0]  activation;
    logic        drain_clk;

    for (genvar s = 0; s < 2; s++) begin : g_slots
      dms_clock_gate u_gate (
        .clk(clk),
        .enable(reset | staging_load[c][s]),
        .test_enable(scan_en),
        .gated_clk(staging_clk[s])
      );

      logic [63:0] word;

      always_ff @(posedge staging_clk[s]) begin
        word <= read_data;
      end

      assign staging[s] = word;
    end

    always_ff @(posedge clk) begin
      activation <= staging[activation_slot][8*activation_byte +: 8];
    end

    // Drain registers of the column
    dms_clock_gate u_drain_gate (
      .clk(clk),
      .enable(reset | drain_copy),
      .test_enable(scan_en),
      .gated_clk(drain_clk)
    );

    for (genvar r = 0; r < LANE_ROWS; r++) begin : g_rows
      dms_lane u_lane (
        .clk(clk),
        .drain_clk(drain_clk),
        .reset(reset),
        .activation(activation),
        .weight(lane_weight[8*r +: 8]),
        .acc_enable(acc_enable),
        .acc_clear(acc_clear),
        .drained(drained[c][r])
      );
    end
  end

endmodule
