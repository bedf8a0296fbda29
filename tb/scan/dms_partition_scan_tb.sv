`timescale 1ns/1ps

// Scan shift of the partition netlist at 4 ns
module dms_partition_scan_tb;

  logic clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #2 clk = ~clk;

  dms_partition dut (
    .clk(clk),
    .rst_n(1'b1),
    .partition_id(3'd0),
    .weight_valid(1'b0),
    .weight_kind(2'd0),
    .weight_data(128'd0),
    .tile_valid(1'b0),
    .tile_target(3'd0),
    .tile_data(64'd0),
    .command_valid(1'b0),
    .command_code(4'd0),
    .command_target(3'd0),
    .chain_in_valid(1'b0),
    .chain_in_data(64'd0),
    .chain_out_valid(),
    .chain_out_data(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  dms_scan_shifter #(.PORTS(4)) u_shifter (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
