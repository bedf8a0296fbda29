// Command bus arbiter and the command output register
module dms_command_arbiter
  import dms_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,

  input  logic       batch_request,
  input  logic [3:0] batch_code,
  output logic       batch_grant,

  input  logic       tile_request,
  input  logic [3:0] tile_code,
  input  logic [2:0] tile_target,
  output logic       tile_grant,

  input  logic       drain_request,
  input  logic [2:0] drain_target,
  output logic       drain_grant,

  output logic       command_valid,
  output logic [3:0] command_code,
  output logic [2:0] command_target
);

  // Fixed priority. Batch starts are rare and tile starts come at most once
  // per 257 cycles, so drains are never held off for long.
  assign batch_grant = batch_request;
  assign tile_grant = tile_request & !batch_request;
  assign drain_grant = drain_request & !batch_request & !tile_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      command_code <= CMD_NONE;
      command_target <= 3'd0;
    end else begin
      command_valid <= batch_grant | tile_grant | drain_grant;
      if (batch_grant) begin
        command_code <= batch_code;
        command_target <= 3'd0;
      end else if (tile_grant) begin
        command_code <= tile_code;
        command_target <= tile_target;
      end else if (drain_grant) begin
        command_code <= CMD_DRAIN;
        command_target <= drain_target;
      end else begin
        command_code <= CMD_NONE;
        command_target <= 3'd0;
      end
    end
  end

endmodule
