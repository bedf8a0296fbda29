// Drain packer and the partition's register on the row's result chain.
// Output buffer words arrive one a cycle, even pixel first, and every odd
// pixel completes a 64-bit word that replaces the word from the east.
module dms_result_hop (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [31:0] output_word,
  input  logic        word_load,
  input  logic        hold_load,
  input  logic        insert,
  input  logic        chain_in_valid,
  input  logic [63:0] chain_in_data,
  output logic        chain_out_valid,
  output logic [63:0] chain_out_data
);

  logic [29:0] pixel;
  logic [29:0] held_pixel;
  logic [63:0] packed_word;
  logic        chain_clk;

  // Output buffer read data
  always_ff @(posedge clk) begin
    if (word_load) begin
      pixel <= output_word[29:0];
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      held_pixel <= pixel;
    end
  end

  assign packed_word = {2'b00, pixel, 2'b00, held_pixel};

  // Chain register
  dms_clock_gate u_chain_gate (
    .clk(clk),
    .enable(reset | insert | chain_in_valid),
    .test_enable(scan_en),
    .gated_clk(chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_out_data <= insert ? packed_word : chain_in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= insert || chain_in_valid;
    end
  end

  // The checks rest until the reset has acted once, because a random start
  // state before it is not a state of the design.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  // The top keeps other partitions' words away from a drain
  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(insert && chain_in_valid));

endmodule
