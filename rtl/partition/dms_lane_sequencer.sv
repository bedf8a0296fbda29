// Lane timing, counted from the weight beats. Each beat is used for two
// cycles, the even channel of its pair and then the odd one, so the
// activation byte is picked in the cycle before each multiply. The flags of a
// group's first and last beat follow the products to the accumulators, and
// the last one copies them to the drain registers four cycles after the beat.
module dms_lane_sequencer
  import dms_config_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  layer_config_t layer,
  input  logic          layer_start,
  input  logic          weight_beat,
  output logic          word_done,
  output logic          activation_slot,
  output logic [2:0]    activation_byte,
  output logic          half_advance,
  output logic          acc_enable,
  output logic          acc_clear,
  output logic          drain_copy
);

  logic       in_skip;
  logic [1:0] word;
  logic [1:0] tap_row;
  logic [1:0] tap_column;
  logic       narrow;
  logic       group_end;
  logic [1:0] pair;
  logic       slot;
  logic       group_first;
  logic       pair_end;
  logic       beat_last;

  // Beat counters
  assign pair_end = pair == (narrow ? 2'd1 : 2'd3);
  assign word_done = weight_beat && pair_end;
  assign beat_last = pair_end && group_end;

  dms_word_counter u_words (
    .clk(clk),
    .reset(reset),
    .layer(layer),
    .clear(layer_start),
    .advance(word_done),
    .in_skip(in_skip),
    .word(word),
    .tap_row(tap_row),
    .tap_column(tap_column),
    .narrow(narrow),
    .group_end(group_end)
  );

  always_ff @(posedge clk) begin
    if (reset || layer_start) begin
      pair <= 2'd0;
      slot <= 1'b0;
      group_first <= 1'b1;
    end else if (weight_beat) begin
      group_first <= beat_last;
      if (pair_end) begin
        pair <= 2'd0;
        slot <= !slot;
      end else begin
        pair <= pair + 2'd1;
      end
    end
  end

  // Beat pipeline, one stage a cycle after the beat reaches the input register
  logic       beat_1;
  logic       slot_1;
  logic [1:0] pair_1;
  logic       first_1;
  logic       last_1;
  logic       beat_2;
  logic       first_2;
  logic       last_2;
  logic       beat_3;
  logic       last_3;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_1 <= 1'b0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
      beat_2 <= 1'b0;
      first_2 <= 1'b0;
      last_2 <= 1'b0;
      beat_3 <= 1'b0;
      last_3 <= 1'b0;
      drain_copy <= 1'b0;
    end else begin
      beat_1 <= weight_beat;
      first_1 <= weight_beat && group_first;
      last_1 <= weight_beat && beat_last;
      beat_2 <= beat_1;
      first_2 <= first_1;
      last_2 <= last_1;
      beat_3 <= beat_2;
      last_3 <= last_2;
      drain_copy <= last_3;
    end
  end

  always_ff @(posedge clk) begin
    slot_1 <= slot;
    pair_1 <= pair;
  end

  // Activation byte for the next cycle's multiply
  assign activation_slot = weight_beat ? slot : slot_1;
  assign activation_byte = weight_beat ? {pair, 1'b0} : {pair_1, 1'b1};

  // High half of the beat to the multipliers for its second cycle
  assign half_advance = beat_1;

  assign acc_enable = beat_2 || beat_3;
  assign acc_clear = first_2;

endmodule
