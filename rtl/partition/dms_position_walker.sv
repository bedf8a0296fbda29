// Positions of the lane columns in the current position group. The group
// steps through the layer's window in raster order, one position per column,
// and a column whose row has passed the window is marked invalid.
module dms_position_walker
  import dms_pkg::*;
#(
  parameter int COLUMNS = LANE_COLUMNS
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    start,
  input  logic                    advance,
  input  logic [3:0]              window_first,
  input  logic [4:0]              window_last,
  output logic [COLUMNS-1:0][4:0] row,
  output logic [COLUMNS-1:0][4:0] column,
  output logic [COLUMNS-1:0]      valid
);

  logic [4:0] first_row [COLUMNS];
  logic [4:0] first_column [COLUMNS];
  logic [4:0] from_row [COLUMNS];
  logic [4:0] from_column [COLUMNS];
  logic [4:0] next_row [COLUMNS];
  logic [4:0] next_column [COLUMNS];

  // Raster steps from the window corner, and from the last column. The two
  // chains are kept apart so that the longer one starts at a register.
  assign first_row[0] = {1'b0, window_first};
  assign first_column[0] = {1'b0, window_first};
  assign from_row[0] = row[COLUMNS-1];
  assign from_column[0] = column[COLUMNS-1];

  for (genvar c = 1; c < COLUMNS; c++) begin : g_chain
    assign first_row[c] = (first_column[c-1] == window_last) ? first_row[c-1] + 5'd1 : first_row[c-1];
    assign first_column[c] = (first_column[c-1] == window_last) ? {1'b0, window_first} : first_column[c-1] + 5'd1;
    assign from_row[c] = next_row[c-1];
    assign from_column[c] = next_column[c-1];
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_step
    assign next_row[c] = (from_column[c] == window_last) ? from_row[c] + 5'd1 : from_row[c];
    assign next_column[c] = (from_column[c] == window_last) ? {1'b0, window_first} : from_column[c] + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row <= '1;
      column <= '0;
    end else if (start || advance) begin
      for (int c = 0; c < COLUMNS; c++) begin
        row[c] <= start ? first_row[c] : next_row[c];
        column[c] <= start ? first_column[c] : next_column[c];
      end
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_valid
    assign valid[c] = row[c] <= window_last;
  end

endmodule
