// Layer sequencer. It starts a closed batch while the run bit is set, sends
// the batch start command, then walks the program in the weight banks: for
// each layer the descriptor beat, the scale beats, the start gap, the weight
// stream once per position group and the end gap. Every beat is its own bank
// read, so that all beats reach the partitions after the same number of edges.
// The bank port is shared with the register port while no batch is running.
module dms_sequencer
  import dms_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // Closed batches from the dispatcher
  input  logic             run,
  input  logic             batch_valid,
  input  logic             batch_buffer,
  input  logic [3:0]       batch_tile_count,
  input  logic             batch_frame_end,
  output logic             batch_take,
  output logic             buffer_free,
  output logic             buffer_free_index,

  // Batch start commands
  output logic             command_request,
  output logic [3:0]       command_code,
  input  logic             command_grant,

  // Output merge
  input  logic             merge_drained,
  output logic             results_ready,
  output logic [3:0]       results_tile_count,
  output logic             results_frame_end,

  // Status
  output logic             busy,
  output logic [15:0]      batch_count,

  // Register port access to the banks
  input  logic             host_bank_enable,
  input  logic             host_bank_write,
  input  logic [9:0]       host_bank_address,
  input  logic [255:0]     host_bank_write_data,
  output logic [255:0]     bank_word,

  // Weight banks
  output logic [3:0]       bank_enable,
  output logic             bank_write,
  output logic [7:0]       bank_address,
  output logic [255:0]     bank_write_data,
  input  logic [3:0][255:0] bank_read_data,

  // Weight bus output register
  output logic             weight_valid,
  output logic [1:0]       weight_kind,
  output logic [127:0]     weight_data
);

  typedef enum logic [3:0] {
    IDLE,
    BATCH_START,
    PEEK,
    PEEK_WAIT,
    CHECK,
    DESCRIPTOR,
    SCALES,
    START_WAIT,
    WEIGHTS,
    END_WAIT,
    FINISH
  } state_t;

  state_t state;

  // Batch in flight
  logic       current_buffer;
  logic [3:0] current_tile_count;
  logic       current_frame_end;
  logic [3:0] layer_index;

  // Descriptor fields of the current layer
  logic [4:0]  window_size;
  logic [2:0]  output_groups;
  logic        kernel3;
  logic [5:0]  source_channels;
  logic [4:0]  skip_channels;
  logic [1:0]  destination;
  logic [10:0] weight_beat;
  logic [10:0] scale_beat;
  logic        last_layer;
  logic [9:0]  position_count;
  logic [5:0]  pair_count;
  logic [3:0]  tap_count;
  logic        head_layer;
  logic        program_end;

  // Stream counters
  logic        second_cycle;
  logic [10:0] beat_address;
  logic [2:0]  scale_index;
  logic [2:0]  group_index;
  logic [3:0]  tap_index;
  logic [5:0]  pair_index;
  logic [9:0]  positions_left;
  logic [5:0]  gap_count;
  logic        last_pair;
  logic        last_tap;
  logic        last_group;
  logic        last_position_group;
  logic        last_scale;

  // Bank read issue and pipeline
  logic        read_enable;
  logic        read_to_bus;
  logic        read_fields;
  logic [9:0]  read_word;
  logic        read_half;
  logic [1:0]  read_kind;
  logic [9:0]  port_address;
  logic [1:0]  read_bank;
  logic        read_half_delayed;
  logic [1:0]  read_kind_delayed;
  logic        bus_pending;
  logic        fields_pending;
  logic        weight_data_clk;

  layer_descriptor_t descriptor_word;
  sequence_fields_t  sequence_word;

  assign program_end = last_layer | (layer_index == 4'(MAX_LAYERS - 1));
  assign head_layer = destination == DST_OUTPUT;

  // Loop ends
  assign last_pair = {1'b0, pair_index} + 7'd1 >= {1'b0, pair_count};
  assign last_tap = tap_index + 4'd1 >= tap_count;
  assign last_group = {1'b0, group_index} + 4'd1 >= {1'b0, output_groups};
  assign last_position_group = positions_left <= 10'(LANE_COLUMNS);
  assign last_scale = {1'b0, scale_index} + 4'd1 >= {1'b0, output_groups};

  // Bank reads
  always_comb begin
    read_enable = 1'b0;
    read_to_bus = 1'b0;
    read_fields = 1'b0;
    read_word = beat_address[10:1];
    read_half = beat_address[0];
    read_kind = KIND_WEIGHT;
    case (state)
      PEEK: begin
        read_enable = 1'b1;
        read_fields = 1'b1;
        read_word = DESCRIPTOR_BASE + 10'(layer_index);
        read_half = 1'b0;
      end
      DESCRIPTOR: begin
        read_enable = 1'b1;
        read_to_bus = 1'b1;
        read_word = DESCRIPTOR_BASE + 10'(layer_index);
        read_half = 1'b0;
        read_kind = KIND_DESCRIPTOR;
      end
      SCALES: begin
        read_enable = !second_cycle;
        read_to_bus = 1'b1;
        read_kind = KIND_SCALE;
      end
      WEIGHTS: begin
        read_enable = !second_cycle;
        read_to_bus = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Bank port, shared with the register port, which only uses it while idle
  assign port_address = host_bank_enable ? host_bank_address : read_word;
  assign bank_address = port_address[7:0];
  assign bank_write = host_bank_enable & host_bank_write;
  assign bank_write_data = host_bank_write_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank] = (read_enable | host_bank_enable) & (port_address[9:8] == bank[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= port_address[9:8];
    read_half_delayed <= read_half;
    read_kind_delayed <= read_kind;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_pending <= 1'b0;
      fields_pending <= 1'b0;
    end else begin
      bus_pending <= read_enable & read_to_bus;
      fields_pending <= read_enable & read_fields;
    end
  end

  assign bank_word = bank_read_data[read_bank];

  // Weight bus output register, next to the bank pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_valid <= 1'b0;
      weight_kind <= KIND_WEIGHT;
    end else begin
      weight_valid <= bus_pending;
      weight_kind <= read_kind_delayed;
    end
  end

  dms_clock_gate u_weight_data_gate (
    .clk(clk),
    .enable(!reset_n | bus_pending),
    .test_enable(scan_en),
    .gated_clk(weight_data_clk)
  );

  always_ff @(posedge weight_data_clk) begin
    weight_data <= read_half_delayed ? bank_word[255:128] : bank_word[127:0];
  end

  // Layer fields from the descriptor peek
  assign descriptor_word = layer_descriptor_t'(bank_word[127:0]);
  assign sequence_word = sequence_fields_t'(bank_word[255:128]);

  always_ff @(posedge clk) begin
    if (fields_pending) begin
      window_size <= descriptor_word.window_size;
      output_groups <= descriptor_word.out_groups;
      kernel3 <= descriptor_word.kernel3;
      source_channels <= descriptor_word.source_channels;
      skip_channels <= descriptor_word.skip_channels;
      destination <= descriptor_word.destination;
      weight_beat <= sequence_word.weight_beat;
      scale_beat <= sequence_word.scale_beat;
      last_layer <= sequence_word.last_layer;
    end
  end

  // Loop limits, settled one cycle after the fields
  always_ff @(posedge clk) begin
    position_count <= window_size * window_size;
    pair_count <= 6'(({1'b0, source_channels} + {2'b00, skip_channels}) >> 1);
    tap_count <= kernel3 ? 4'd9 : 4'd1;
  end

  // Commands and hand-offs
  assign batch_take = state == IDLE && run && batch_valid;
  assign command_request = state == BATCH_START;
  assign command_code = current_buffer ? CMD_BATCH_START_1 : CMD_BATCH_START_0;
  assign buffer_free = state == FINISH && merge_drained;
  assign buffer_free_index = current_buffer;
  assign results_ready = buffer_free;
  assign results_tile_count = current_tile_count;
  assign results_frame_end = current_frame_end;

  // Control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      busy <= 1'b0;
      batch_count <= 16'd0;
      layer_index <= 4'd0;
      second_cycle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (batch_take) begin
            busy <= 1'b1;
            state <= BATCH_START;
          end
        end

        BATCH_START: begin
          if (command_grant) begin
            layer_index <= 4'd0;
            state <= PEEK;
          end
        end

        PEEK: begin
          state <= PEEK_WAIT;
        end

        PEEK_WAIT: begin
          state <= CHECK;
        end

        // A head layer overwrites the output buffers, so it waits until the
        // merge has drained the previous batch
        CHECK: begin
          if (!head_layer || merge_drained) begin
            state <= DESCRIPTOR;
          end
        end

        DESCRIPTOR: begin
          second_cycle <= 1'b1;
          state <= SCALES;
        end

        SCALES: begin
          second_cycle <= !second_cycle;
          if (!second_cycle && last_scale) begin
            state <= START_WAIT;
          end
        end

        START_WAIT: begin
          second_cycle <= 1'b0;
          if (gap_count == 6'd1) begin
            state <= WEIGHTS;
          end
        end

        WEIGHTS: begin
          second_cycle <= !second_cycle;
          if (!second_cycle && last_pair && last_tap && last_group && last_position_group) begin
            state <= END_WAIT;
          end
        end

        END_WAIT: begin
          second_cycle <= 1'b0;
          if (gap_count == 6'd1) begin
            if (program_end) begin
              state <= FINISH;
            end else begin
              layer_index <= layer_index + 4'd1;
              state <= PEEK;
            end
          end
        end

        FINISH: begin
          if (merge_drained) begin
            busy <= 1'b0;
            batch_count <= batch_count + 16'd1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Batch record
  always_ff @(posedge clk) begin
    if (batch_take) begin
      current_buffer <= batch_buffer;
      current_tile_count <= batch_tile_count;
      current_frame_end <= batch_frame_end;
    end
  end

  // Beat address, loop counters and gaps. The start gap counts from the
  // second cycle of the last scale beat. The end gap overlaps the next
  // layer's descriptor peek, so that without a head wait the next descriptor
  // beat follows exactly END_GAP idle cycles.
  always_ff @(posedge clk) begin
    case (state)
      DESCRIPTOR: begin
        beat_address <= scale_beat;
        scale_index <= 3'd0;
      end

      SCALES: begin
        if (!second_cycle) begin
          beat_address <= beat_address + 11'd1;
          scale_index <= scale_index + 3'd1;
          if (last_scale) begin
            beat_address <= weight_beat;
            group_index <= 3'd0;
            tap_index <= 4'd0;
            pair_index <= 6'd0;
            positions_left <= position_count;
            gap_count <= 6'(START_GAP + 1);
          end
        end
      end

      START_WAIT: begin
        gap_count <= gap_count - 6'd1;
      end

      WEIGHTS: begin
        if (!second_cycle) begin
          beat_address <= beat_address + 11'd1;
          pair_index <= pair_index + 6'd1;
          if (last_pair) begin
            pair_index <= 6'd0;
            tap_index <= tap_index + 4'd1;
            if (last_tap) begin
              tap_index <= 4'd0;
              group_index <= group_index + 3'd1;
              if (last_group) begin
                group_index <= 3'd0;
                beat_address <= weight_beat;
                positions_left <= positions_left - 10'(LANE_COLUMNS);
                gap_count <= program_end ? 6'(END_GAP + 1) : 6'(END_GAP - 2);
              end
            end
          end
        end
      end

      END_WAIT: begin
        gap_count <= gap_count - 6'd1;
      end

      default: begin
      end
    endcase
  end

endmodule
