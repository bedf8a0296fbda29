// Top level of the demosaic strip: the tile dispatcher, the layer sequencer
// with its weight banks, the output merge and the register port at the west
// end, the spine stations, and the eight partitions in four mirrored pairs.
module dms_top
  import dms_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        raw_valid,
  output logic        raw_ready,
  input  logic [63:0] raw_data,
  input  logic        raw_first,
  input  logic        raw_last,

  output logic        rgb_valid,
  input  logic        rgb_ready,
  output logic [63:0] rgb_data,
  output logic        rgb_last,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  // Domain resets
  logic         core_reset_n;
  logic         register_reset_n;

  // Register port crossing
  logic         register_ack;
  logic         request_level;
  logic         payload_write;
  logic [2:0]   payload_index;
  logic [9:0]   payload_data;
  logic [255:0] staging_word;
  logic         acknowledge_level;
  logic [255:0] result_word;
  logic         run;

  // Dispatcher
  logic         dispatcher_ready;
  logic         top_tile_valid;
  logic [2:0]   top_tile_target;
  logic [63:0]  top_tile_data;
  logic         tile_command_request;
  logic [3:0]   tile_command_code;
  logic [2:0]   tile_command_target;
  logic         tile_command_grant;
  logic         batch_valid;
  logic         batch_buffer;
  logic [3:0]   batch_tile_count;
  logic         batch_frame_end;
  logic         batch_take;
  logic         buffer_free;
  logic         buffer_free_index;

  // Sequencer and banks
  logic         batch_command_request;
  logic [3:0]   batch_command_code;
  logic         batch_command_grant;
  logic         results_ready;
  logic [3:0]   results_tile_count;
  logic         results_frame_end;
  logic         busy;
  logic [15:0]  batch_count;
  logic         framing_break;
  logic         host_bank_enable;
  logic         host_bank_write;
  logic [9:0]   host_bank_address;
  logic [255:0] bank_word;
  logic [3:0]   bank_enable;
  logic         bank_write;
  logic [7:0]   bank_address;
  logic [255:0] bank_write_data;
  logic [3:0][255:0] bank_read_data;
  logic         top_weight_valid;
  logic [1:0]   top_weight_kind;
  logic [127:0] top_weight_data;

  // Merge
  logic         merge_drained;
  logic         drain_request;
  logic [2:0]   drain_target;
  logic         drain_grant;
  logic         merge_valid;

  // Command output register
  logic         top_command_valid;
  logic [3:0]   top_command_code;
  logic [2:0]   top_command_target;

  // Spine stations
  logic         s0_reset_n;
  logic         s0_weight_valid;
  logic [1:0]   s0_weight_kind;
  logic [127:0] s0_weight_data;
  logic         s0_tile_valid;
  logic [2:0]   s0_tile_target;
  logic [63:0]  s0_tile_data;
  logic         s0_command_valid;
  logic [3:0]   s0_command_code;
  logic [2:0]   s0_command_target;

  logic         s1_reset_n;
  logic         s1_weight_valid;
  logic [1:0]   s1_weight_kind;
  logic [127:0] s1_weight_data;
  logic         s1_tile_valid;
  logic [2:0]   s1_tile_target;
  logic [63:0]  s1_tile_data;
  logic         s1_command_valid;
  logic [3:0]   s1_command_code;
  logic [2:0]   s1_command_target;

  logic         pair_0_reset_n;
  logic         pair_0_weight_valid;
  logic [1:0]   pair_0_weight_kind;
  logic [127:0] pair_0_weight_data;
  logic         pair_0_tile_valid;
  logic [2:0]   pair_0_tile_target;
  logic [63:0]  pair_0_tile_data;
  logic         pair_0_command_valid;
  logic [3:0]   pair_0_command_code;
  logic [2:0]   pair_0_command_target;

  logic         pair_1_reset_n;
  logic         pair_1_weight_valid;
  logic [1:0]   pair_1_weight_kind;
  logic [127:0] pair_1_weight_data;
  logic         pair_1_tile_valid;
  logic [2:0]   pair_1_tile_target;
  logic [63:0]  pair_1_tile_data;
  logic         pair_1_command_valid;
  logic [3:0]   pair_1_command_code;
  logic [2:0]   pair_1_command_target;
  // Row chains and scan
  logic [7:0]       chain_valid;
  logic [7:0][63:0] chain_data;
  logic [7:0][3:0]  partition_scan_out;

  // Resets
  dms_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset_n(core_reset_n)
  );

  dms_reset_sync u_register_reset_sync (
    .clk(reg_clk),
    .reset_pin_n(reg_rst_n),
    .test_mode(test_mode),
    .reset_n(register_reset_n)
  );

  // Register port
  dms_register_port u_register_port (
    .reg_clk(reg_clk),
    .reset_n(register_reset_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(register_ack),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .payload_write(payload_write),
    .payload_index(payload_index),
    .payload_data(payload_data),
    .staging_word(staging_word),
    .acknowledge_level(acknowledge_level),
    .result_word(result_word)
  );

  assign reg_ack = register_ack & register_reset_n;

  dms_core_registers u_core_registers (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .request_level(request_level),
    .payload_write(payload_write),
    .payload_index(payload_index),
    .payload_data(payload_data),
    .staging_word(staging_word),
    .acknowledge_level(acknowledge_level),
    .result_word(result_word),
    .run(run),
    .busy(busy),
    .batch_count(batch_count),
    .framing_break(framing_break),
    .host_bank_enable(host_bank_enable),
    .host_bank_write(host_bank_write),
    .host_bank_address(host_bank_address),
    .bank_word(bank_word)
  );

  // Tile dispatcher
  dms_dispatcher u_dispatcher (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .raw_valid(raw_valid),
    .raw_ready(dispatcher_ready),
    .raw_data(raw_data),
    .raw_first(raw_first),
    .raw_last(raw_last),
    .tile_valid(top_tile_valid),
    .tile_target(top_tile_target),
    .tile_data(top_tile_data),
    .command_request(tile_command_request),
    .command_code(tile_command_code),
    .command_target(tile_command_target),
    .command_grant(tile_command_grant),
    .batch_valid(batch_valid),
    .batch_buffer(batch_buffer),
    .batch_tile_count(batch_tile_count),
    .batch_frame_end(batch_frame_end),
    .batch_take(batch_take),
    .buffer_free(buffer_free),
    .buffer_free_index(buffer_free_index),
    .framing_break(framing_break)
  );

  assign raw_ready = dispatcher_ready & core_reset_n;

  // Layer sequencer
  dms_sequencer u_sequencer (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .run(run),
    .batch_valid(batch_valid),
    .batch_buffer(batch_buffer),
    .batch_tile_count(batch_tile_count),
    .batch_frame_end(batch_frame_end),
    .batch_take(batch_take),
    .buffer_free(buffer_free),
    .buffer_free_index(buffer_free_index),
    .command_request(batch_command_request),
    .command_code(batch_command_code),
    .command_grant(batch_command_grant),
    .merge_drained(merge_drained),
    .results_ready(results_ready),
    .results_tile_count(results_tile_count),
    .results_frame_end(results_frame_end),
    .busy(busy),
    .batch_count(batch_count),
    .host_bank_enable(host_bank_enable),
    .host_bank_write(host_bank_write),
    .host_bank_address(host_bank_address),
    .host_bank_write_data(result_word),
    .bank_word(bank_word),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .bank_read_data(bank_read_data),
    .weight_valid(top_weight_valid),
    .weight_kind(top_weight_kind),
    .weight_data(top_weight_data)
  );

  // Weight banks, word a in bank a[9:8] at row a[7:0]
  dms_sram_256x256 u_weight_bank_0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data),
    .read_data(bank_read_data[0])
  );

  dms_sram_256x256 u_weight_bank_1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data),
    .read_data(bank_read_data[1])
  );

  dms_sram_256x256 u_weight_bank_2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data),
    .read_data(bank_read_data[2])
  );

  dms_sram_256x256 u_weight_bank_3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data),
    .read_data(bank_read_data[3])
  );

  // Output merge
  dms_merge u_merge (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .north_valid(chain_valid[0]),
    .north_data(chain_data[0]),
    .south_valid(chain_valid[1]),
    .south_data(chain_data[1]),
    .results_ready(results_ready),
    .results_tile_count(results_tile_count),
    .results_frame_end(results_frame_end),
    .drained(merge_drained),
    .drain_request(drain_request),
    .drain_target(drain_target),
    .drain_grant(drain_grant),
    .rgb_valid(merge_valid),
    .rgb_ready(rgb_ready),
    .rgb_data(rgb_data),
    .rgb_last(rgb_last)
  );

  assign rgb_valid = merge_valid & core_reset_n;

  // Command bus
  dms_command_arbiter u_command_arbiter (
    .clk(clk),
    .reset_n(core_reset_n),
    .batch_request(batch_command_request),
    .batch_code(batch_command_code),
    .batch_grant(batch_command_grant),
    .tile_request(tile_command_request),
    .tile_code(tile_command_code),
    .tile_target(tile_command_target),
    .tile_grant(tile_command_grant),
    .drain_request(drain_request),
    .drain_target(drain_target),
    .drain_grant(drain_grant),
    .command_valid(top_command_valid),
    .command_code(top_command_code),
    .command_target(top_command_target)
  );

  // Spine. S0 sits at the west end, S1 serves pairs 2 and 3, and pairs 0
  // and 1 take their own stage from the S0 trunk as it passes.

  dms_spine_station u_station_s0 (
    .clk(clk),
    .reset_n_in(core_reset_n),
    .weight_valid_in(top_weight_valid),
    .weight_kind_in(top_weight_kind),
    .weight_data_in(top_weight_data),
    .tile_valid_in(top_tile_valid),
    .tile_target_in(top_tile_target),
    .tile_data_in(top_tile_data),
    .command_valid_in(top_command_valid),
    .command_code_in(top_command_code),
    .command_target_in(top_command_target),
    .reset_n_out(s0_reset_n),
    .weight_valid_out(s0_weight_valid),
    .weight_kind_out(s0_weight_kind),
    .weight_data_out(s0_weight_data),
    .tile_valid_out(s0_tile_valid),
    .tile_target_out(s0_tile_target),
    .tile_data_out(s0_tile_data),
    .command_valid_out(s0_command_valid),
    .command_code_out(s0_command_code),
    .command_target_out(s0_command_target)
  );

  dms_spine_station u_station_s1 (
    .clk(clk),
    .reset_n_in(s0_reset_n),
    .weight_valid_in(s0_weight_valid),
    .weight_kind_in(s0_weight_kind),
    .weight_data_in(s0_weight_data),
    .tile_valid_in(s0_tile_valid),
    .tile_target_in(s0_tile_target),
    .tile_data_in(s0_tile_data),
    .command_valid_in(s0_command_valid),
    .command_code_in(s0_command_code),
    .command_target_in(s0_command_target),
    .reset_n_out(s1_reset_n),
    .weight_valid_out(s1_weight_valid),
    .weight_kind_out(s1_weight_kind),
    .weight_data_out(s1_weight_data),
    .tile_valid_out(s1_tile_valid),
    .tile_target_out(s1_tile_target),
    .tile_data_out(s1_tile_data),
    .command_valid_out(s1_command_valid),
    .command_code_out(s1_command_code),
    .command_target_out(s1_command_target)
  );

  dms_spine_station u_station_pair_0 (
    .clk(clk),
    .reset_n_in(s0_reset_n),
    .weight_valid_in(s0_weight_valid),
    .weight_kind_in(s0_weight_kind),
    .weight_data_in(s0_weight_data),
    .tile_valid_in(s0_tile_valid),
    .tile_target_in(s0_tile_target),
    .tile_data_in(s0_tile_data),
    .command_valid_in(s0_command_valid),
    .command_code_in(s0_command_code),
    .command_target_in(s0_command_target),
    .reset_n_out(pair_0_reset_n),
    .weight_valid_out(pair_0_weight_valid),
    .weight_kind_out(pair_0_weight_kind),
    .weight_data_out(pair_0_weight_data),
    .tile_valid_out(pair_0_tile_valid),
    .tile_target_out(pair_0_tile_target),
    .tile_data_out(pair_0_tile_data),
    .command_valid_out(pair_0_command_valid),
    .command_code_out(pair_0_command_code),
    .command_target_out(pair_0_command_target)
  );

  dms_spine_station u_station_pair_1 (
    .clk(clk),
    .reset_n_in(s0_reset_n),
    .weight_valid_in(s0_weight_valid),
    .weight_kind_in(s0_weight_kind),
    .weight_data_in(s0_weight_data),
    .tile_valid_in(s0_tile_valid),
    .tile_target_in(s0_tile_target),
    .tile_data_in(s0_tile_data),
    .command_valid_in(s0_command_valid),
    .command_code_in(s0_command_code),
    .command_target_in(s0_command_target),
    .reset_n_out(pair_1_reset_n),
    .weight_valid_out(pair_1_weight_valid),
    .weight_kind_out(pair_1_weight_kind),
    .weight_data_out(pair_1_weight_data),
    .tile_valid_out(pair_1_tile_valid),
    .tile_target_out(pair_1_tile_target),
    .tile_data_out(pair_1_tile_data),
    .command_valid_out(pair_1_command_valid),
    .command_code_out(pair_1_command_code),
    .command_target_out(pair_1_command_target)
  );
  // Partitions, even numbers in the north row
  dms_partition u_partition_0 (
    .clk(clk),
    .rst_n(pair_0_reset_n),
    .partition_id(3'd0),
    .weight_valid(pair_0_weight_valid),
    .weight_kind(pair_0_weight_kind),
    .weight_data(pair_0_weight_data),
    .tile_valid(pair_0_tile_valid),
    .tile_target(pair_0_tile_target),
    .tile_data(pair_0_tile_data),
    .command_valid(pair_0_command_valid),
    .command_code(pair_0_command_code),
    .command_target(pair_0_command_target),
    .chain_in_valid(chain_valid[2]),
    .chain_in_data(chain_data[2]),
    .chain_out_valid(chain_valid[0]),
    .chain_out_data(chain_data[0]),
    .scan_en(scan_en),
    .scan_in(partition_scan_out[2]),
    .scan_out(partition_scan_out[0])
  );

  dms_partition u_partition_1 (
    .clk(clk),
    .rst_n(pair_0_reset_n),
    .partition_id(3'd1),
    .weight_valid(pair_0_weight_valid),
    .weight_kind(pair_0_weight_kind),
    .weight_data(pair_0_weight_data),
    .tile_valid(pair_0_tile_valid),
    .tile_target(pair_0_tile_target),
    .tile_data(pair_0_tile_data),
    .command_valid(pair_0_command_valid),
    .command_code(pair_0_command_code),
    .command_target(pair_0_command_target),
    .chain_in_valid(chain_valid[3]),
    .chain_in_data(chain_data[3]),
    .chain_out_valid(chain_valid[1]),
    .chain_out_data(chain_data[1]),
    .scan_en(scan_en),
    .scan_in(partition_scan_out[3]),
    .scan_out(partition_scan_out[1])
  );

  dms_partition u_partition_2 (
    .clk(clk),
    .rst_n(pair_1_reset_n),
    .partition_id(3'd2),
    .weight_valid(pair_1_weight_valid),
    .weight_kind(pair_1_weight_kind),
    .weight_data(pair_1_weight_data),
    .tile_valid(pair_1_tile_valid),
    .tile_target(pair_1_tile_target),
    .tile_data(pair_1_tile_data),
    .command_valid(pair_1_command_valid),
    .command_code(pair_1_command_code),
    .command_target(pair_1_command_target),
    .chain_in_valid(chain_valid[4]),
    .chain_in_data(chain_data[4]),
    .chain_out_valid(chain_valid[2]),
    .chain_out_data(chain_data[2]),
    .scan_en(scan_en),
    .scan_in(partition_scan_out[4]),
    .scan_out(partition_scan_out[2])
  );

  dms_partition u_partition_3 (
    .clk(clk),
    .rst_n(pair_1_reset_n),
    .partition_id(3'd3),
    .weight_valid(pair_1_weight_valid),
    .weight_kind(pair_1_weight_kind),
    .weight_data(pair_1_weight_data),
    .tile_valid(pair_1_tile_valid),
    .tile_target(pair_1_tile_target),
    .tile_data(pair_1_tile_data),
    .command_valid(pair_1_command_valid),
    .command_code(pair_1_command_code),
    .command_target(pair_1_command_target),
    .chain_in_valid(chain_valid[5]),
    .chain_in_data(chain_data[5]),
    .chain_out_valid(chain_valid[3]),
    .chain_out_data(chain_data[3]),
    .scan_en(scan_en),
    .scan_in(partition_scan_out[5]),
    .scan_out(partition_scan_out[3])
  );

  dms_partition u_partition_4 (
    .clk(clk),
    .rst_n(s1_reset_n),
    .partition_id(3'd4),
    .weight_valid(s1_weight_valid),
    .weight_kind(s1_weight_kind),
    .weight_data(s1_weight_data),
    .tile_valid(s1_tile_valid),
    .tile_target(s1_tile_target),
    .tile_data(s1_tile_data),
    .command_valid(s1_command_valid),
    .command_code(s1_command_code),
    .command_target(s1_command_target),
    .chain_in_valid(chain_valid[6]),
    .chain_in_data(chain_data[6]),
    .chain_out_valid(chain_valid[4]),
    .chain_out_data(chain_data[4]),
    .scan_en(scan_en),
    .scan_in(partition_scan_out[6]),
    .scan_out(partition_scan_out[4])
  );

  dms_partition u_partition_5 (
    .clk(clk),
    .rst_n(s1_reset_n),
    .partition_id(3'd5),
    .weight_valid(s1_weight_valid),
    .weight_kind(s1_weight_kind),
    .weight_data(s1_weight_data),
    .tile_valid(s1_tile_valid),
    .tile_target(s1_tile_target),
    .tile_data(s1_tile_data),
    .command_valid(s1_command_valid),
    .command_code(s1_command_code),
    .command_target(s1_command_target),
    .chain_in_valid(chain_valid[7]),
    .chain_in_data(chain_data[7]),
    .chain_out_valid(chain_valid[5]),
    .chain_out_data(chain_data[5]),
    .scan_en(scan_en),
    .scan_in(partition_scan_out[7]),
    .scan_out(partition_scan_out[5])
  );

  dms_partition u_partition_6 (
    .clk(clk),
    .rst_n(s1_reset_n),
    .partition_id(3'd6),
    .weight_valid(s1_weight_valid),
    .weight_kind(s1_weight_kind),
    .weight_data(s1_weight_data),
    .tile_valid(s1_tile_valid),
    .tile_target(s1_tile_target),
    .tile_data(s1_tile_data),
    .command_valid(s1_command_valid),
    .command_code(s1_command_code),
    .command_target(s1_command_target),
    .chain_in_valid(1'b0),
    .chain_in_data(64'd0),
    .chain_out_valid(chain_valid[6]),
    .chain_out_data(chain_data[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(partition_scan_out[6])
  );

  dms_partition u_partition_7 (
    .clk(clk),
    .rst_n(s1_reset_n),
    .partition_id(3'd7),
    .weight_valid(s1_weight_valid),
    .weight_kind(s1_weight_kind),
    .weight_data(s1_weight_data),
    .tile_valid(s1_tile_valid),
    .tile_target(s1_tile_target),
    .tile_data(s1_tile_data),
    .command_valid(s1_command_valid),
    .command_code(s1_command_code),
    .command_target(s1_command_target),
    .chain_in_valid(1'b0),
    .chain_in_data(64'd0),
    .chain_out_valid(chain_valid[7]),
    .chain_out_data(chain_data[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(partition_scan_out[7])
  );

  // Scan chains run east to west through each row
  assign scan_out[3:0] = partition_scan_out[0];
  assign scan_out[7:4] = partition_scan_out[1];
  assign scan_out[10:8] = 3'b000;

endmodule
