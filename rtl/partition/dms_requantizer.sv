// One column of the requantizer. The column's drained accumulators enter one
// row a cycle and are multiplied by the channel's scale, in four products of
// one scale nibble each that the next stage sums with the rounding half. The
// sum is then shifted, rectified and clamped. The result is delayed by the
// column number, so that the columns finish their words on different cycles,
// and shifts into the collection register from which the writes take them.
module dms_requantizer
  import dms_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic [LANE_ROWS-1:0][ACC_WIDTH-1:0]  drained,
  input  logic                                 row_valid,
  input  logic [2:0]                           row,
  input  logic [15:0]                          scale,
  input  logic [4:0]                           shift,
  input  logic                                 head,
  output logic [7:0][9:0]                      collected
);

  // Stage 1: row, scale and shift of the column
  logic                         valid_1;
  logic signed [ACC_WIDTH-1:0]  accumulator_1;
  logic [15:0]                  scale_1;
  logic [4:0]                   shift_1;

  always_ff @(posedge clk) begin
    accumulator_1 <= drained[row];
    scale_1 <= scale;
    shift_1 <= shift;
  end

  // Stage 2: products of the four scale nibbles
  logic               valid_2;
  logic signed [29:0] nibble_product [4];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      nibble_product[n] <= accumulator_1 * signed'({1'b0, scale_1[4*n +: 4]});
    end
  end

  // Stage 3: full product plus the rounding half
  logic               valid_3;
  logic signed [42:0] rounding;
  logic signed [42:0] sum_3;

  assign rounding = (shift_1 == 5'd0) ? 43'sd0 : (43'sd1 <<< (shift_1 - 5'd1));

  always_ff @(posedge clk) begin
    sum_3 <= 43'(nibble_product[0]) + (43'(nibble_product[1]) <<< 4) + (43'(nibble_product[2]) <<< 8) + (43'(nibble_product[3]) <<< 12) + rounding;
  end

  // Stage 4: shift, ReLU and clamp to 255, or 1023 in a head layer
  logic               valid_4;
  logic signed [42:0] shifted;
  logic               above_byte;
  logic               above_pixel;
  logic [9:0]         result_4;

  assign shifted = sum_3 >>> shift_1;
  assign above_byte = |shifted[41:8];
  assign above_pixel = |shifted[41:10];

  always_ff @(posedge clk) begin
    if (shifted[42]) begin
      result_4 <= 10'd0;
    end else if (head) begin
      result_4 <= above_pixel ? 10'd1023 : shifted[9:0];
    end else begin
      result_4 <= above_byte ? 10'd255 : {2'b00, shifted[7:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= row_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  // Column delay
  logic       delayed_valid [COLUMN+1];
  logic [9:0] delayed_result [COLUMN+1];

  assign delayed_valid[0] = valid_4;
  assign delayed_result[0] = result_4;

  for (genvar d = 1; d <= COLUMN; d++) begin : g_delay
    always_ff @(posedge clk) begin
      if (reset) begin
        delayed_valid[d] <= 1'b0;
      end else begin
        delayed_valid[d] <= delayed_valid[d-1];
      end
      delayed_result[d] <= delayed_result[d-1];
    end
  end

  // Collection, newest row in entry 7. Entries 5 to 7 keep ten bits for the
  // head pixels, the rest only the byte of an activation word.
  logic            gated_clk;
  logic [2:0][9:0] pixel_entries;
  logic [4:0][7:0] byte_entries;

  dms_clock_gate u_gate (
    .clk(clk),
    .enable(reset | delayed_valid[COLUMN]),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    pixel_entries <= {delayed_result[COLUMN], pixel_entries[2:1]};
    byte_entries <= {pixel_entries[0][7:0], byte_entries[4:1]};
  end

  for (genvar e = 0; e < 5; e++) begin : g_bytes
    assign collected[e] = {2'b00, byte_entries[e]};
  end

  for (genvar e = 5; e < 8; e++) begin : g_pixels
    assign collected[e] = pixel_entries[e-5];
  end

endmodule
