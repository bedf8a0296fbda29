`timescale 1ns/1ps

// Scan shift of the top netlist with its eight partitions, both clocks at 4 ns
module dms_top_scan_tb;

  logic clk = 1'b0;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  always #2 clk = ~clk;

  dms_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(clk),
    .reg_rst_n(1'b1),
    .raw_valid(1'b0),
    .raw_ready(),
    .raw_data(64'd0),
    .raw_first(1'b0),
    .raw_last(1'b0),
    .rgb_valid(),
    .rgb_ready(1'b0),
    .rgb_data(),
    .rgb_last(),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  dms_scan_shifter #(.PORTS(11)) u_shifter (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
