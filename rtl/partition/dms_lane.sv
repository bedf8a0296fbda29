// One MAC lane, which multiplies an unsigned activation by a signed weight and
// accumulates. The product is registered as two nibble products of the weight,
// which the accumulate stage adds, so that the multiply stage stays short.
module dms_lane
  import dms_pkg::*;
(
  input  logic                 clk,
  input  logic                 drain_clk,
  input  logic                 reset,
  input  logic [7:0]           activation,
  input  logic [7:0]           weight,
  input  logic                 acc_enable,
  input  logic                 acc_clear,
  output logic [ACC_WIDTH-1:0] drained
);

  logic [11:0]                 product_low;
  logic signed [11:0]          product_high;
  logic signed [ACC_WIDTH:0]   product;
  logic signed [ACC_WIDTH-1:0] accumulator;
  logic signed [ACC_WIDTH:0]   sum;

  always_ff @(posedge clk) begin
    product_low <= activation * weight[3:0];
    product_high <= signed'({1'b0, activation}) * signed'(weight[7:4]);
  end

  assign product = (ACC_WIDTH+1)'(signed'({1'b0, product_low})) + ((ACC_WIDTH+1)'(product_high) <<< 4);
  assign sum = (ACC_WIDTH+1)'(accumulator) + product;

  always_ff @(posedge clk) begin
    if (acc_enable) begin
      accumulator <= acc_clear ? ACC_WIDTH'(product) : sum[ACC_WIDTH-1:0];
    end
  end

  always_ff @(posedge drain_clk) begin
    drained <= accumulator;
  end

  // The checks rest until the reset has acted once, because a random start
  // state before it is not a state of the design.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(acc_enable && !acc_clear && sum[ACC_WIDTH] != sum[ACC_WIDTH-1]));

endmodule
