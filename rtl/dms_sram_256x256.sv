// Single-port 256 x 256 SRAM
module dms_sram_256x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clk;

  // Clock only the cycles with an enable. The macro charges its clock pin on
  // every edge, enabled or not, and is idle in most cycles.
  dms_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(1'b0),
    .gated_clk(macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
