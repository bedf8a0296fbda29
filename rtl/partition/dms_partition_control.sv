// Partition control. It decodes the commands and the weight bus kinds, holds
// the layer descriptor, and runs the sequencers that follow the weight stream:
// lane timing, activation reads ahead of the lanes, and requantizer rows and
// result writes behind them. It also loads tiles and reads the drains.
module dms_partition_control
  import dms_pkg::*;
  import dms_config_pkg::*;
#(
  parameter int COLUMNS = LANE_COLUMNS
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [2:0]              partition_id,

  // Input registers at the pins
  input  logic                    weight_valid,
  input  logic [1:0]              weight_kind,
  input  logic [127:0]            weight_data,
  input  logic                    tile_valid,
  input  logic [2:0]              tile_target,
  input  logic                    command_valid,
  input  logic [3:0]              command_code,
  input  logic [2:0]              command_target,

  // Lanes
  output logic                    weight_load,
  output logic                    activation_slot,
  output logic [2:0]              activation_byte,
  output logic                    half_advance,
  output logic                    acc_enable,
  output logic                    acc_clear,
  output logic                    drain_copy,

  // Activation reads
  output logic [READ_BUFFERS-1:0] read_request,
  output logic [7:0]              read_address,
  output logic [READ_BUFFERS-1:0] data_select,
  output logic                    data_load,
  output logic [COLUMNS-1:0][1:0] staging_load,

  // Requantizer and writes
  output logic [3:0]              scale_load,
  output logic [1:0]              drain_group,
  output logic                    requantize_valid,
  output logic [2:0]              requantize_row,
  output logic [4:0]              shift,
  output logic                    head,
  output logic                    write_a,
  output logic                    write_b,
  output logic                    write_skip_1,
  output logic                    write_skip_2,
  output logic                    write_output,
  output logic [1:0]              write_column,
  output logic [7:0]              word_address,
  output logic [7:0]              skip_2_address,
  output logic [7:0]              output_address,

  // Tile load and drain
  output logic [1:0]              tile_write,
  output logic [7:0]              tile_address,
  output logic                    drain_read,
  output logic [7:0]              drain_address,
  output logic                    word_load,
  output logic                    hold_load,
  output logic                    insert
);

  layer_config_t layer;

  // Commands
  logic command_here;
  logic tile_start;
  logic batch_start;
  logic drain;
  logic input_select;

  assign command_here = command_valid && command_target == partition_id;
  assign tile_start = command_here && (command_code == CMD_TILE_START_0 || command_code == CMD_TILE_START_1);
  assign batch_start = command_valid && (command_code == CMD_BATCH_START_0 || command_code == CMD_BATCH_START_1);
  assign drain = command_here && command_code == CMD_DRAIN;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_select <= 1'b0;
    end else if (batch_start) begin
      input_select <= command_code == CMD_BATCH_START_1;
    end
  end

  // Weight bus kinds
  logic descriptor_beat;
  logic scale_beat;
  logic weight_beat;
  logic layer_start;
  logic [1:0] scale_count;
  logic last_scale;
  logic [4:0] prefetch_delay;
  logic prefetch;

  assign descriptor_beat = weight_valid && weight_kind == KIND_DESCRIPTOR;
  assign scale_beat = weight_valid && weight_kind == KIND_SCALE;
  assign weight_beat = weight_valid && weight_kind == KIND_WEIGHT;
  assign weight_load = weight_beat;

  dms_layer_config u_config (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(descriptor_beat),
    .beat(weight_data),
    .layer(layer)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      layer_start <= 1'b0;
    end else begin
      layer_start <= descriptor_beat;
    end
  end

  // Scale beats, one per output group
  always_ff @(posedge clk) begin
    if (reset || descriptor_beat) begin
      scale_count <= 2'd0;
    end else if (scale_beat) begin
      scale_count <= scale_count + 2'd1;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_scale_load
    assign scale_load[g] = scale_beat && scale_count == 2'(g);
  end

  assign last_scale = scale_beat && scale_count == layer.group_last;

  // The first two words are read in the gap after the last scale beat
  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_delay <= 5'd0;
    end else begin
      prefetch_delay <= {prefetch_delay[3:0], last_scale};
    end
  end

  assign prefetch = prefetch_delay[0] || prefetch_delay[4];

  // Sequencers
  logic word_done;

  dms_lane_sequencer u_lanes (
    .clk(clk),
    .reset(reset),
    .layer(layer),
    .layer_start(layer_start),
    .weight_beat(weight_beat),
    .word_done(word_done),
    .activation_slot(activation_slot),
    .activation_byte(activation_byte),
    .half_advance(half_advance),
    .acc_enable(acc_enable),
    .acc_clear(acc_clear),
    .drain_copy(drain_copy)
  );

  dms_read_sequencer #(
    .COLUMNS(COLUMNS)
  ) u_reads (
    .clk(clk),
    .reset(reset),
    .layer(layer),
    .layer_start(layer_start),
    .input_select(input_select),
    .prefetch(prefetch),
    .word_done(word_done),
    .read_request(read_request),
    .read_address(read_address),
    .data_select(data_select),
    .data_load(data_load),
    .staging_load(staging_load)
  );

  dms_write_sequencer #(
    .COLUMNS(COLUMNS)
  ) u_writes (
    .clk(clk),
    .reset(reset),
    .layer(layer),
    .layer_start(layer_start),
    .drain_copy(drain_copy),
    .drain_group(drain_group),
    .requantize_valid(requantize_valid),
    .requantize_row(requantize_row),
    .write_a(write_a),
    .write_b(write_b),
    .write_skip_1(write_skip_1),
    .write_skip_2(write_skip_2),
    .write_output(write_output),
    .write_column(write_column),
    .word_address(word_address),
    .skip_2_address(skip_2_address),
    .output_address(output_address)
  );

  assign shift = layer.shift;
  assign head = layer.head;

  // Tile load and drain
  dms_tile_loader u_tile (
    .clk(clk),
    .reset(reset),
    .start(tile_start),
    .start_buffer(command_code == CMD_TILE_START_1),
    .beat(tile_valid && tile_target == partition_id),
    .tile_write(tile_write),
    .tile_address(tile_address)
  );

  dms_drain_reader u_drain (
    .clk(clk),
    .reset(reset),
    .drain(drain),
    .read(drain_read),
    .read_address(drain_address),
    .word_load(word_load),
    .hold_load(hold_load),
    .insert(insert)
  );

endmodule
