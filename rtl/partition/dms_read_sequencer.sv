// Activation reads into the staging registers. The sequencer runs the layer's
// loops two words ahead of the lanes. It reads the first two words after the
// last scale beat, and every later word when the lanes receive the last beat
// of the word two places before it. A word takes one read per lane column on
// consecutive cycles, and a position outside the grid or the window gets no
// read and stages zero.
module dms_read_sequencer
  import dms_pkg::*;
  import dms_config_pkg::*;
#(
  parameter int COLUMNS = LANE_COLUMNS
) (
  input  logic                    clk,
  input  logic                    reset,
  input  layer_config_t           layer,
  input  logic                    layer_start,
  input  logic                    input_select,
  input  logic                    prefetch,
  input  logic                    word_done,
  output logic [READ_BUFFERS-1:0] read_request,
  output logic [7:0]              read_address,
  output logic [READ_BUFFERS-1:0] data_select,
  output logic                    data_load,
  output logic [COLUMNS-1:0][1:0] staging_load
);

  logic                    in_skip;
  logic [1:0]              word;
  logic [1:0]              tap_row;
  logic [1:0]              tap_column;
  logic                    narrow;
  logic                    group_end;
  logic [1:0]              group;
  logic                    slot;
  logic                    active;
  logic [1:0]              next_column;
  logic [1:0]              column;
  logic                    issue;
  logic                    last_column;
  logic                    advance;
  logic                    done;
  logic [COLUMNS-1:0][4:0] position_row;
  logic [COLUMNS-1:0][4:0] position_column;
  logic [COLUMNS-1:0]      position_valid;

  // Column reads of one word
  assign done = !position_valid[0];
  assign issue = active || ((prefetch || word_done) && !done);
  assign column = active ? next_column : 2'd0;
  assign last_column = column == 2'(COLUMNS - 1);
  assign advance = issue && last_column;

  always_ff @(posedge clk) begin
    if (reset || layer_start) begin
      active <= 1'b0;
      next_column <= 2'd0;
    end else if (issue) begin
      active <= !last_column;
      next_column <= column + 2'd1;
    end
  end

  // Word, tap, output group and position group loops
  dms_word_counter u_words (
    .clk(clk),
    .reset(reset),
    .layer(layer),
    .clear(layer_start),
    .advance(advance),
    .in_skip(in_skip),
    .word(word),
    .tap_row(tap_row),
    .tap_column(tap_column),
    .narrow(narrow),
    .group_end(group_end)
  );

  always_ff @(posedge clk) begin
    if (reset || layer_start) begin
      group <= 2'd0;
      slot <= 1'b0;
    end else if (advance) begin
      slot <= !slot;
      if (group_end) begin
        group <= (group == layer.group_last) ? 2'd0 : group + 2'd1;
      end
    end
  end

  dms_position_walker #(
    .COLUMNS(COLUMNS)
  ) u_positions (
    .clk(clk),
    .reset(reset),
    .start(layer_start),
    .advance(advance && group_end && group == layer.group_last),
    .window_first(layer.window_first),
    .window_last(layer.window_last),
    .row(position_row),
    .column(position_column),
    .valid(position_valid)
  );

  // Input position of the tap, with zero padding outside the grid
  logic [4:0] output_row;
  logic [4:0] output_column;
  logic       output_valid;
  logic [6:0] input_row;
  logic [6:0] input_column;
  logic       on_grid;
  logic [5:0] source_row;
  logic [5:0] source_column;
  logic [7:0] primary_address;
  logic [7:0] skip_address;

  assign output_row = position_row[column];
  assign output_column = position_column[column];
  assign output_valid = position_valid[column];

  assign input_row = (7'(output_row) << layer.stride2) + 7'(tap_row) - 7'd1;
  assign input_column = (7'(output_column) << layer.stride2) + 7'(tap_column) - 7'd1;
  assign on_grid = !input_row[6] && !input_column[6] && ((input_row[5:0] >> layer.grid_log2) == 6'd0) && ((input_column[5:0] >> layer.grid_log2) == 6'd0);

  // Word addresses, with the source upsampled by halving the position
  assign source_row = input_row[5:0] >> layer.upsample;
  assign source_column = input_column[5:0] >> layer.upsample;
  assign primary_address = (8'(source_row) << layer.primary_row_shift) | (8'(source_column) << layer.primary_column_shift) | 8'(word);
  assign skip_address = (8'(input_row[5:0]) << layer.skip_row_shift) | (8'(input_column[5:0]) << layer.skip_column_shift) | 8'(word);
  assign read_address = in_skip ? skip_address : primary_address;

  // Buffer of the word
  always_comb begin
    read_request = '0;
    if (issue && output_valid && on_grid) begin
      if (in_skip) begin
        read_request[READ_SKIP_1] = layer.skip_source == SKIP_1;
        read_request[READ_SKIP_2] = layer.skip_source == SKIP_2;
      end else begin
        read_request[READ_INPUT_0] = layer.source == SRC_INPUT && !input_select;
        read_request[READ_INPUT_1] = layer.source == SRC_INPUT && input_select;
        read_request[READ_A] = layer.source == SRC_A;
        read_request[READ_B] = layer.source == SRC_B;
      end
    end
  end

  // Read pipeline: request register, macro, read data register, staging
  logic                    issue_1;
  logic [READ_BUFFERS-1:0] request_1;
  logic [1:0]              column_1;
  logic                    slot_1;
  logic [1:0]              column_2;
  logic                    slot_2;
  logic                    load_3;
  logic [1:0]              column_3;
  logic                    slot_3;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_1 <= 1'b0;
      request_1 <= '0;
      data_load <= 1'b0;
      data_select <= '0;
      load_3 <= 1'b0;
    end else begin
      issue_1 <= issue;
      request_1 <= read_request;
      data_load <= issue_1;
      data_select <= request_1;
      load_3 <= data_load;
    end
  end

  always_ff @(posedge clk) begin
    column_1 <= column;
    slot_1 <= slot;
    column_2 <= column_1;
    slot_2 <= slot_1;
    column_3 <= column_2;
    slot_3 <= slot_2;
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_staging
    assign staging_load[c][0] = load_3 && column_3 == 2'(c) && !slot_3;
    assign staging_load[c][1] = load_3 && column_3 == 2'(c) && slot_3;
  end

  // The checks rest until the reset has acted once, because a random start
  // state before it is not a state of the design.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  // A trigger must never fall inside the column reads of a word
  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(active && (prefetch || word_done)));

endmodule
