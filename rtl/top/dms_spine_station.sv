// Spine register stage for the weight, tile and command buses and the partition reset
module dms_spine_station (
  input  logic         clk,

  input  logic         reset_n_in,
  input  logic         weight_valid_in,
  input  logic [1:0]   weight_kind_in,
  input  logic [127:0] weight_data_in,
  input  logic         tile_valid_in,
  input  logic [2:0]   tile_target_in,
  input  logic [63:0]  tile_data_in,
  input  logic         command_valid_in,
  input  logic [3:0]   command_code_in,
  input  logic [2:0]   command_target_in,

  output logic         reset_n_out,
  output logic         weight_valid_out,
  output logic [1:0]   weight_kind_out,
  output logic [127:0] weight_data_out,
  output logic         tile_valid_out,
  output logic [2:0]   tile_target_out,
  output logic [63:0]  tile_data_out,
  output logic         command_valid_out,
  output logic [3:0]   command_code_out,
  output logic [2:0]   command_target_out
);

  // The stations have no reset of their own. A core reset holds the top's
  // output registers idle for far longer than the spine is deep, and the
  // reset itself travels down the same stages.
  always_ff @(posedge clk) begin
    reset_n_out <= reset_n_in;
    weight_valid_out <= weight_valid_in;
    weight_kind_out <= weight_kind_in;
    weight_data_out <= weight_data_in;
    tile_valid_out <= tile_valid_in;
    tile_target_out <= tile_target_in;
    tile_data_out <= tile_data_in;
    command_valid_out <= command_valid_in;
    command_code_out <= command_code_in;
    command_target_out <= command_target_in;
  end

endmodule
