// Layer descriptor register with the loop sizes and address shifts of the layer
module dms_layer_config
  import dms_pkg::*;
  import dms_config_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          load,
  input  logic [127:0]  beat,
  output layer_config_t layer
);

  layer_descriptor_t descriptor;
  layer_config_t     decoded;
  logic [2:0]        primary_words;
  logic [2:0]        skip_words;
  logic [1:0]        primary_word_shift;
  logic [1:0]        skip_word_shift;
  logic              gated_clk;

  assign descriptor = layer_descriptor_t'(beat);

  // Words per position
  assign primary_words = (descriptor.source == SRC_INPUT) ? descriptor.source_channels[4:2] : descriptor.source_channels[5:3];
  assign skip_words = (descriptor.skip_source == SKIP_2) ? descriptor.skip_channels[4:2] : {1'b0, descriptor.skip_channels[4:3]};
  assign primary_word_shift = primary_words[2] ? 2'd2 : {1'b0, primary_words[1]};
  assign skip_word_shift = skip_words[2] ? 2'd2 : {1'b0, skip_words[1]};

  always_comb begin
    decoded.source = descriptor.source;
    decoded.upsample = descriptor.upsample;
    decoded.primary_narrow = descriptor.source == SRC_INPUT;
    decoded.primary_last_word = 2'(primary_words - 3'd1);
    decoded.primary_row_shift = descriptor.grid_log2 - {2'b00, descriptor.upsample} + {1'b0, primary_word_shift};
    decoded.primary_column_shift = primary_word_shift;
    decoded.has_skip = (descriptor.skip_source != SKIP_NONE) && (skip_words != 3'd0);
    decoded.skip_source = descriptor.skip_source;
    decoded.skip_narrow = descriptor.skip_source == SKIP_2;
    decoded.skip_last_word = 2'(skip_words - 3'd1);
    decoded.skip_row_shift = descriptor.grid_log2 + {1'b0, skip_word_shift};
    decoded.skip_column_shift = skip_word_shift;
    decoded.destination = descriptor.destination;
    decoded.skip_destination = descriptor.skip_destination;
    decoded.group_count = descriptor.out_groups;
    decoded.group_last = 2'(descriptor.out_groups - 3'd1);
    decoded.kernel3 = descriptor.kernel3;
    decoded.stride2 = descriptor.stride2;
    decoded.grid_log2 = descriptor.grid_log2;
    decoded.output_grid_log2 = descriptor.grid_log2 - {2'b00, descriptor.stride2};
    decoded.window_first = descriptor.window_start;
    decoded.window_last = {1'b0, descriptor.window_start} + descriptor.window_size - 5'd1;
    decoded.shift = descriptor.shift;
    decoded.head = descriptor.head;
  end

  dms_clock_gate u_gate (
    .clk(clk),
    .enable(reset | load),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      layer <= '0;
    end else begin
      layer <= decoded;
    end
  end

endmodule
