// One tile partition of the demosaic engine. It registers the spine buses at
// its pins, computes its tile layer by layer in lockstep with the weight
// broadcast, keeps its activations in seven single-port SRAMs and returns
// the tile's pixels on the row's result chain when the top drains it.
module dms_partition
  import dms_pkg::*;
  import dms_config_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   partition_id,
  input  logic         weight_valid,
  input  logic [1:0]   weight_kind,
  input  logic [127:0] weight_data,
  input  logic         tile_valid,
  input  logic [2:0]   tile_target,
  input  logic [63:0]  tile_data,
  input  logic         command_valid,
  input  logic [3:0]   command_code,
  input  logic [2:0]   command_target,
  input  logic         chain_in_valid,
  input  logic [63:0]  chain_in_data,
  output logic         chain_out_valid,
  output logic [63:0]  chain_out_data,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int COLUMNS = LANE_COLUMNS;

  // Chains are stitched in the layout
  assign scan_out = 4'd0;

  // Input registers at the pins
  logic         reset_n;
  logic         reset;
  logic         weight_valid_q;
  logic [1:0]   weight_kind_q;
  logic [127:0] weight_data_q;
  logic         tile_valid_q;
  logic [2:0]   tile_target_q;
  logic [63:0]  tile_data_q;
  logic         command_valid_q;
  logic [3:0]   command_code_q;
  logic [2:0]   command_target_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign reset = !reset_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_valid_q <= 1'b0;
      tile_valid_q <= 1'b0;
      command_valid_q <= 1'b0;
    end else begin
      weight_valid_q <= weight_valid;
      tile_valid_q <= tile_valid;
      command_valid_q <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    weight_kind_q <= weight_kind;
    weight_data_q <= weight_data;
    tile_target_q <= tile_target;
    tile_data_q <= tile_data;
    command_code_q <= command_code;
    command_target_q <= command_target;
  end

  // Control
  logic                    weight_load;
  logic                    activation_slot;
  logic [2:0]              activation_byte;
  logic                    half_advance;
  logic                    acc_enable;
  logic                    acc_clear;
  logic                    drain_copy;
  logic [READ_BUFFERS-1:0] read_request;
  logic [7:0]              read_address;
  logic [READ_BUFFERS-1:0] data_select;
  logic                    data_load;
  logic [COLUMNS-1:0][1:0] staging_load;
  logic [3:0]              scale_load;
  logic [1:0]              drain_group;
  logic                    requantize_valid;
  logic [2:0]              requantize_row;
  logic [4:0]              shift;
  logic                    head;
  logic                    write_a;
  logic                    write_b;
  logic                    write_skip_1;
  logic                    write_skip_2;
  logic                    write_output;
  logic [1:0]              write_column;
  logic [7:0]              word_address;
  logic [7:0]              skip_2_address;
  logic [7:0]              output_address;
  logic [1:0]              tile_write;
  logic [7:0]              tile_address;
  logic                    drain_read;
  logic [7:0]              drain_address;
  logic                    word_load;
  logic                    hold_load;
  logic                    insert;

  dms_partition_control #(
    .COLUMNS(COLUMNS)
  ) u_control (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .partition_id(partition_id),
    .weight_valid(weight_valid_q),
    .weight_kind(weight_kind_q),
    .weight_data(weight_data_q),
    .tile_valid(tile_valid_q),
    .tile_target(tile_target_q),
    .command_valid(command_valid_q),
    .command_code(command_code_q),
    .command_target(command_target_q),
    .weight_load(weight_load),
    .activation_slot(activation_slot),
    .activation_byte(activation_byte),
    .half_advance(half_advance),
    .acc_enable(acc_enable),
    .acc_clear(acc_clear),
    .drain_copy(drain_copy),
    .read_request(read_request),
    .read_address(read_address),
    .data_select(data_select),
    .data_load(data_load),
    .staging_load(staging_load),
    .scale_load(scale_load),
    .drain_group(drain_group),
    .requantize_valid(requantize_valid),
    .requantize_row(requantize_row),
    .shift(shift),
    .head(head),
    .write_a(write_a),
    .write_b(write_b),
    .write_skip_1(write_skip_1),
    .write_skip_2(write_skip_2),
    .write_output(write_output),
    .write_column(write_column),
    .word_address(word_address),
    .skip_2_address(skip_2_address),
    .output_address(output_address),
    .tile_write(tile_write),
    .tile_address(tile_address),
    .drain_read(drain_read),
    .drain_address(drain_address),
    .word_load(word_load),
    .hold_load(hold_load),
    .insert(insert)
  );

  // Lanes
  logic [63:0]                                      read_data;
  logic [COLUMNS-1:0][LANE_ROWS-1:0][ACC_WIDTH-1:0] drained;

  dms_lane_array #(
    .COLUMNS(COLUMNS)
  ) u_lane_array (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .weight_load(weight_load),
    .weight_beat(weight_data_q),
    .read_data(read_data),
    .staging_load(staging_load),
    .activation_slot(activation_slot),
    .activation_byte(activation_byte),
    .half_advance(half_advance),
    .acc_enable(acc_enable),
    .acc_clear(acc_clear),
    .drain_copy(drain_copy),
    .drained(drained)
  );

  // Requantizer
  logic [15:0]                     scale;
  logic [COLUMNS-1:0][7:0][9:0]    collected;

  dms_scale_store u_scales (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(scale_load),
    .beat(weight_data_q),
    .group(drain_group),
    .row(requantize_row),
    .scale(scale)
  );

  for (genvar c = 0; c < COLUMNS; c++) begin : g_requantizer
    dms_requantizer #(
      .COLUMN(c)
    ) u_requantizer (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .drained(drained[c]),
      .row_valid(requantize_valid),
      .row(requantize_row),
      .scale(scale),
      .shift(shift),
      .head(head),
      .collected(collected[c])
    );
  end

  // SRAM requests
  logic [1:0]       input_enable;
  logic [1:0]       input_write;
  logic [1:0][7:0]  input_address;
  logic [63:0]      input_data;
  logic [1:0]       activation_enable;
  logic [1:0]       activation_write;
  logic [1:0][7:0]  activation_address;
  logic             skip_1_enable;
  logic             skip_1_write;
  logic [7:0]       skip_1_address;
  logic [63:0]      word_data;
  logic             skip_2_enable;
  logic             skip_2_write;
  logic [7:0]       skip_2_request_address;
  logic [31:0]      skip_2_data;
  logic             output_enable;
  logic             output_write;
  logic [7:0]       output_request_address;
  logic [31:0]      output_data;

  dms_sram_requests #(
    .COLUMNS(COLUMNS)
  ) u_requests (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_request(read_request),
    .read_address(read_address),
    .write_a(write_a),
    .write_b(write_b),
    .write_skip_1(write_skip_1),
    .write_skip_2(write_skip_2),
    .write_output(write_output),
    .write_column(write_column),
    .word_address(word_address),
    .skip_2_address(skip_2_address),
    .output_address(output_address),
    .collected(collected),
    .tile_write(tile_write),
    .tile_address(tile_address),
    .tile_data(tile_data_q),
    .drain_read(drain_read),
    .drain_address(drain_address),
    .input_enable(input_enable),
    .input_write(input_write),
    .input_address(input_address),
    .input_data(input_data),
    .activation_enable(activation_enable),
    .activation_write(activation_write),
    .activation_address(activation_address),
    .skip_1_enable(skip_1_enable),
    .skip_1_write(skip_1_write),
    .skip_1_address(skip_1_address),
    .word_data(word_data),
    .skip_2_enable(skip_2_enable),
    .skip_2_write(skip_2_write),
    .skip_2_request_address(skip_2_request_address),
    .skip_2_data(skip_2_data),
    .output_enable(output_enable),
    .output_write(output_write),
    .output_request_address(output_request_address),
    .output_data(output_data)
  );

  // SRAMs
  logic [63:0] input_0_read;
  logic [63:0] input_1_read;
  logic [63:0] buffer_a_read;
  logic [63:0] buffer_b_read;
  logic [63:0] skip_1_read;
  logic [31:0] skip_2_read;
  logic [31:0] output_read;

  dms_sram_256x64 u_input_buffer_0 (
    .clk(clk),
    .enable(input_enable[0]),
    .write(input_write[0]),
    .address(input_address[0]),
    .write_data(input_data),
    .read_data(input_0_read)
  );

  dms_sram_256x64 u_input_buffer_1 (
    .clk(clk),
    .enable(input_enable[1]),
    .write(input_write[1]),
    .address(input_address[1]),
    .write_data(input_data),
    .read_data(input_1_read)
  );

  dms_sram_256x64 u_activation_buffer_0 (
    .clk(clk),
    .enable(activation_enable[0]),
    .write(activation_write[0]),
    .address(activation_address[0]),
    .write_data(word_data),
    .read_data(buffer_a_read)
  );

  dms_sram_256x64 u_activation_buffer_1 (
    .clk(clk),
    .enable(activation_enable[1]),
    .write(activation_write[1]),
    .address(activation_address[1]),
    .write_data(word_data),
    .read_data(buffer_b_read)
  );

  dms_sram_256x64 u_skip_buffer_1 (
    .clk(clk),
    .enable(skip_1_enable),
    .write(skip_1_write),
    .address(skip_1_address),
    .write_data(word_data),
    .read_data(skip_1_read)
  );

  dms_sram_256x32 u_skip_buffer_2 (
    .clk(clk),
    .enable(skip_2_enable),
    .write(skip_2_write),
    .address(skip_2_request_address),
    .write_data(skip_2_data),
    .read_data(skip_2_read)
  );

  dms_sram_256x32 u_output_buffer (
    .clk(clk),
    .enable(output_enable),
    .write(output_write),
    .address(output_request_address),
    .write_data(output_data),
    .read_data(output_read)
  );

  // Activation read data
  dms_read_port u_read_port (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(data_load),
    .select(data_select),
    .input_0(input_0_read),
    .input_1(input_1_read),
    .buffer_a(buffer_a_read),
    .buffer_b(buffer_b_read),
    .skip_1(skip_1_read),
    .skip_2(skip_2_read),
    .read_data(read_data)
  );

  // Result chain
  dms_result_hop u_result_hop (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .output_word(output_read),
    .word_load(word_load),
    .hold_load(hold_load),
    .insert(insert),
    .chain_in_valid(chain_in_valid),
    .chain_in_data(chain_in_data),
    .chain_out_valid(chain_out_valid),
    .chain_out_data(chain_out_data)
  );

endmodule
