// Read data register of the activation reads, loaded from the buffer that
// was read. The one-hot select masks the other macros, whose outputs are
// unknown on a cycle without an access, and a padded read loads zero.
module dms_read_port
  import dms_config_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    load,
  input  logic [READ_BUFFERS-1:0] select,
  input  logic [63:0]             input_0,
  input  logic [63:0]             input_1,
  input  logic [63:0]             buffer_a,
  input  logic [63:0]             buffer_b,
  input  logic [63:0]             skip_1,
  input  logic [31:0]             skip_2,
  output logic [63:0]             read_data
);

  logic [31:0] input_0_bytes;
  logic [31:0] input_1_bytes;
  logic [63:0] selected;
  logic        gated_clk;

  // Raw pixel to activation: bits 11:4 of each 16-bit field
  for (genvar c = 0; c < 4; c++) begin : g_channels
    assign input_0_bytes[8*c +: 8] = input_0[16*c+4 +: 8];
    assign input_1_bytes[8*c +: 8] = input_1[16*c+4 +: 8];
  end

  assign selected = ({64{select[READ_INPUT_0]}} & {32'd0, input_0_bytes})
                  | ({64{select[READ_INPUT_1]}} & {32'd0, input_1_bytes})
                  | ({64{select[READ_A]}} & buffer_a)
                  | ({64{select[READ_B]}} & buffer_b)
                  | ({64{select[READ_SKIP_1]}} & skip_1)
                  | ({64{select[READ_SKIP_2]}} & {32'd0, skip_2});

  dms_clock_gate u_gate (
    .clk(clk),
    .enable(reset | load),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    read_data <= selected;
  end

endmodule
