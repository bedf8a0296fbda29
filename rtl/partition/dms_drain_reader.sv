// Output buffer reads for the drain commands, one pixel a cycle
module dms_drain_reader (
  input  logic       clk,
  input  logic       reset,
  input  logic       drain,
  output logic       read,
  output logic [7:0] read_address,
  output logic       word_load,
  output logic       hold_load,
  output logic       insert
);

  logic [8:0] pending;
  logic       read_1;
  logic       odd_1;
  logic       odd_2;
  logic       read_3;
  logic       odd_3;

  // Pixels still to read, 32 a command
  assign read = pending != 9'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 9'd0;
      read_address <= 8'd0;
    end else begin
      pending <= pending + (drain ? 9'd32 : 9'd0) - (read ? 9'd1 : 9'd0);
      if (read) begin
        read_address <= read_address + 8'd1;
      end
    end
  end

  // Request register, macro, word register, then hold or insert
  always_ff @(posedge clk) begin
    if (reset) begin
      read_1 <= 1'b0;
      word_load <= 1'b0;
      read_3 <= 1'b0;
    end else begin
      read_1 <= read;
      word_load <= read_1;
      read_3 <= word_load;
    end
  end

  always_ff @(posedge clk) begin
    odd_1 <= read_address[0];
    odd_2 <= odd_1;
    odd_3 <= odd_2;
  end

  assign hold_load = read_3 && !odd_3;
  assign insert = read_3 && odd_3;

endmodule
