// Word and tap loop of a layer, one step per activation word
module dms_word_counter
  import dms_config_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  layer_config_t layer,
  input  logic          clear,
  input  logic          advance,
  output logic          in_skip,
  output logic [1:0]    word,
  output logic [1:0]    tap_row,
  output logic [1:0]    tap_column,
  output logic          narrow,
  output logic          group_end
);

  logic       word_end;
  logic       tap_end;
  logic       last_tap;
  logic [1:0] first_tap;

  assign narrow = in_skip ? layer.skip_narrow : layer.primary_narrow;
  assign word_end = word == (in_skip ? layer.skip_last_word : layer.primary_last_word);
  assign tap_end = word_end && (in_skip || !layer.has_skip);
  assign last_tap = !layer.kernel3 || (tap_row == 2'd2 && tap_column == 2'd2);
  assign group_end = tap_end && last_tap;

  // A 1 x 1 kernel sits on the centre tap
  assign first_tap = layer.kernel3 ? 2'd0 : 2'd1;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      in_skip <= 1'b0;
      word <= 2'd0;
      tap_row <= first_tap;
      tap_column <= first_tap;
    end else if (advance) begin
      if (!word_end) begin
        word <= word + 2'd1;
      end else if (!in_skip && layer.has_skip) begin
        in_skip <= 1'b1;
        word <= 2'd0;
      end else begin
        in_skip <= 1'b0;
        word <= 2'd0;
        if (last_tap) begin
          tap_row <= first_tap;
          tap_column <= first_tap;
        end else if (tap_column == 2'd2) begin
          tap_row <= tap_row + 2'd1;
          tap_column <= 2'd0;
        end else begin
          tap_column <= tap_column + 2'd1;
        end
      end
    end
  end

endmodule
