// Tile load into an input buffer, one raw beat a word from word 0
module dms_tile_loader (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  input  logic       start_buffer,
  input  logic       beat,
  output logic [1:0] tile_write,
  output logic [7:0] tile_address
);

  logic       loading;
  logic       buffer;
  logic [7:0] pointer;
  logic       write;
  logic       write_buffer;

  // A beat in the same cycle as its tile start is the tile's first beat
  assign write = beat && (loading || start);
  assign write_buffer = start ? start_buffer : buffer;
  assign tile_address = start ? 8'd0 : pointer;
  assign tile_write[0] = write && !write_buffer;
  assign tile_write[1] = write && write_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      loading <= 1'b0;
      buffer <= 1'b0;
      pointer <= 8'd0;
    end else begin
      if (start) begin
        buffer <= start_buffer;
      end
      if (write) begin
        loading <= tile_address != 8'd255;
        pointer <= tile_address + 8'd1;
      end else if (start) begin
        loading <= 1'b1;
        pointer <= 8'd0;
      end
    end
  end

endmodule
