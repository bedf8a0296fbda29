// Requantizer rows and result writes. A drain copy starts eight requantizer
// rows, one a cycle, and fixed taps of a delay line after it give the writes
// of each column: words to the destination and skip buffer 1 once the whole
// column is collected, the two halves for skip buffer 2, or in a head layer
// the two pixels of the column. Columns finish one cycle apart, so every
// buffer takes at most one write a cycle.
module dms_write_sequencer
  import dms_pkg::*;
  import dms_config_pkg::*;
#(
  parameter int COLUMNS = LANE_COLUMNS
) (
  input  logic          clk,
  input  logic          reset,
  input  layer_config_t layer,
  input  logic          layer_start,
  input  logic          drain_copy,
  output logic [1:0]    drain_group,
  output logic          requantize_valid,
  output logic [2:0]    requantize_row,
  output logic          write_a,
  output logic          write_b,
  output logic          write_skip_1,
  output logic          write_skip_2,
  output logic          write_output,
  output logic [1:0]    write_column,
  output logic [7:0]    word_address,
  output logic [7:0]    skip_2_address,
  output logic [7:0]    output_address
);

  localparam int EVENTS = 16;

  // Output group of the words in the drain registers
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_group <= 2'd0;
    end else if (layer_start) begin
      drain_group <= layer.group_last;
    end else if (drain_copy) begin
      drain_group <= (drain_group == layer.group_last) ? 2'd0 : drain_group + 2'd1;
    end
  end

  // Eight rows after each copy
  always_ff @(posedge clk) begin
    if (reset) begin
      requantize_valid <= 1'b0;
      requantize_row <= 3'd0;
    end else if (drain_copy) begin
      requantize_valid <= 1'b1;
      requantize_row <= 3'd0;
    end else if (requantize_valid) begin
      requantize_valid <= requantize_row != 3'd7;
      requantize_row <= requantize_row + 3'd1;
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

  // The next copy must wait for the last row of the one before
  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(drain_copy && requantize_valid && requantize_row != 3'd7));

  // Cycles since each copy. Row r of column c is in its collection register
  // r + c + 6 cycles after the copy, which places every write slot below.
  logic [EVENTS-1:1] since_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      since_copy <= '0;
    end else begin
      since_copy <= {since_copy[EVENTS-2:1], drain_copy};
    end
  end

  // Group being written, taken just before its first write
  logic                    take_group;
  logic                    started;
  logic [1:0]              group;
  logic [COLUMNS-1:0][4:0] position_row;
  logic [COLUMNS-1:0][4:0] position_column;
  logic [COLUMNS-1:0]      position_valid;

  assign take_group = since_copy[7];

  always_ff @(posedge clk) begin
    if (reset || layer_start) begin
      started <= 1'b0;
      group <= 2'd0;
    end else if (take_group) begin
      started <= 1'b1;
      group <= drain_group;
    end
  end

  dms_position_walker #(
    .COLUMNS(COLUMNS)
  ) u_positions (
    .clk(clk),
    .reset(reset),
    .start(take_group && !started),
    .advance(take_group && started && drain_group == 2'd0),
    .window_first(layer.window_first),
    .window_last(layer.window_last),
    .row(position_row),
    .column(position_column),
    .valid(position_valid)
  );

  // Write slots of each column
  logic [COLUMNS-1:0] first_half;
  logic [COLUMNS-1:0] whole_word;
  logic [COLUMNS-1:0] first_pixel;
  logic [COLUMNS-1:0] second_pixel;
  logic [COLUMNS-1:0] column_write;
  logic               word_slot;
  logic               pixel_slot;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_slots
    assign first_half[c] = since_copy[9+c] && position_valid[c];
    assign whole_word[c] = since_copy[13+c] && position_valid[c];
    assign first_pixel[c] = since_copy[8+c] && position_valid[c];
    assign second_pixel[c] = since_copy[11+c] && position_valid[c];
    assign column_write[c] = layer.head ? (since_copy[8+c] || since_copy[11+c]) : (since_copy[9+c] || since_copy[13+c]);
  end

  assign word_slot = !layer.head && (|whole_word);
  assign pixel_slot = layer.head && (|(first_pixel | second_pixel));

  assign write_a = word_slot && layer.destination == DST_A;
  assign write_b = word_slot && layer.destination == DST_B;
  assign write_skip_1 = word_slot && layer.skip_destination == SKIP_1;
  assign write_skip_2 = !layer.head && layer.skip_destination == SKIP_2 && (|(first_half | whole_word));
  assign write_output = pixel_slot;

  always_comb begin
    write_column = 2'd0;
    for (int c = 1; c < COLUMNS; c++) begin
      if (column_write[c]) begin
        write_column = 2'(c);
      end
    end
  end

  // Addresses of the column's position
  logic [4:0] row;
  logic [4:0] column;
  logic [7:0] position;
  logic [3:0] window_row;
  logic [3:0] window_column;

  assign row = position_row[write_column];
  assign column = position_column[write_column];
  assign position = (8'(row) << layer.output_grid_log2) | 8'(column);
  assign word_address = 8'(position * layer.group_count) + 8'(group);
  assign skip_2_address = {word_address[6:0], |whole_word};

  // Group g of a head layer holds quad pixels 2g and 2g+1, which lie on one row of the tile
  assign window_row = 4'(row) - layer.window_first;
  assign window_column = 4'(column) - layer.window_first;
  assign output_address = {window_row[2:0], group[0], window_column[2:0], |second_pixel};

endmodule
