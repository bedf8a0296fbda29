// Tile dispatcher. Raw beats pass a small skid buffer, are framed into tiles
// of 256 beats and go out on the tile bus, each tile behind a tile start
// command for its partition. Tiles collect into batches of up to eight that
// share one input buffer number, and every closed batch is queued for the
// sequencer. After a reset, at the end of a frame and after a broken frame
// we hunt for raw_first.
module dms_dispatcher
  import dms_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Raw port
  input  logic        raw_valid,
  output logic        raw_ready,
  input  logic [63:0] raw_data,
  input  logic        raw_first,
  input  logic        raw_last,

  // Tile bus output register
  output logic        tile_valid,
  output logic [2:0]  tile_target,
  output logic [63:0] tile_data,

  // Tile start commands
  output logic        command_request,
  output logic [3:0]  command_code,
  output logic [2:0]  command_target,
  input  logic        command_grant,

  // Closed batches, oldest first
  output logic        batch_valid,
  output logic        batch_buffer,
  output logic [3:0]  batch_tile_count,
  output logic        batch_frame_end,
  input  logic        batch_take,

  // Input buffer released by the sequencer
  input  logic        buffer_free,
  input  logic        buffer_free_index,

  // One pulse for each break of the framing
  output logic        framing_break
);

  logic        head_valid;
  logic        head_first;
  logic        head_last;
  logic [63:0] head_data;
  logic        head_pop;

  logic        hunting;
  logic        frame_start;
  logic        tile_open;
  logic [7:0]  beat_index;
  logic [2:0]  tile_index;
  logic        open_buffer;
  logic [1:0]  buffer_in_use;

  logic        found_first;
  logic        hunt_drop;
  logic        break_first;
  logic        break_last;
  logic        accept;
  logic        tile_end;
  logic        close_complete;
  logic        close_cut;
  logic        close_batch;
  logic [3:0]  close_count;
  logic        close_frame_end;
  logic        break_seen;

  // Port buffer
  dms_skid_buffer #(
    .WIDTH(66)
  ) u_skid_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(raw_valid),
    .in_ready(raw_ready),
    .in_data({raw_first, raw_last, raw_data}),
    .out_valid(head_valid),
    .out_pop(head_pop),
    .out_data({head_first, head_last, head_data})
  );

  // Beat classification
  assign tile_end = beat_index == 8'd255;
  assign found_first = hunting & head_valid & head_first;
  assign hunt_drop = hunting & head_valid & !head_first;
  assign break_first = !hunting & head_valid & head_first & !frame_start;
  assign break_last = !hunting & head_valid & !break_first & head_last & !(tile_open & tile_end);
  assign accept = tile_open & head_valid & !break_first & !break_last;
  assign head_pop = hunt_drop | break_last | accept;

  // A tile start goes out one cycle or more ahead of the tile's first beat
  assign command_request = !hunting & !tile_open & head_valid & !break_first & !break_last & !buffer_in_use[open_buffer];
  assign command_code = open_buffer ? CMD_TILE_START_1 : CMD_TILE_START_0;
  assign command_target = tile_index;

  // Batch close
  assign close_complete = accept & tile_end & (head_last | (tile_index == 3'd7));
  assign close_cut = (break_first | break_last) & (tile_index != 3'd0);
  assign close_batch = close_complete | close_cut;
  assign close_count = close_complete ? {1'b0, tile_index} + 4'd1 : {1'b0, tile_index};
  assign close_frame_end = close_cut | head_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hunting <= 1'b1;
      frame_start <= 1'b0;
      tile_open <= 1'b0;
      beat_index <= 8'd0;
      tile_index <= 3'd0;
      open_buffer <= 1'b0;
    end else begin
      if (found_first) begin
        hunting <= 1'b0;
        frame_start <= 1'b1;
      end

      if (command_grant) begin
        tile_open <= 1'b1;
        beat_index <= 8'd0;
      end

      if (break_first) begin
        tile_open <= 1'b0;
        tile_index <= 3'd0;
        frame_start <= 1'b1;
      end

      if (break_last) begin
        tile_open <= 1'b0;
        tile_index <= 3'd0;
        hunting <= 1'b1;
        frame_start <= 1'b0;
      end

      if (accept) begin
        frame_start <= 1'b0;
        beat_index <= beat_index + 8'd1;
        if (tile_end) begin
          tile_open <= 1'b0;
          tile_index <= tile_index + 3'd1;
          if (head_last) begin
            tile_index <= 3'd0;
            hunting <= 1'b1;
          end
        end
      end

      if (close_batch) begin
        open_buffer <= !open_buffer;
      end
    end
  end

  // Input buffers held by closed batches
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_in_use <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (close_batch && open_buffer == buffer[0]) begin
          buffer_in_use[buffer] <= 1'b1;
        end else if (buffer_free && buffer_free_index == buffer[0]) begin
          buffer_in_use[buffer] <= 1'b0;
        end
      end
    end
  end

  // Framing breaks. A beat with both raw_first and raw_last that breaks an
  // open frame is seen twice, first as break_first and then, still at the
  // head, as break_last. It is counted only at break_last, so it is one break.
  assign break_seen = (break_first & !head_last) | break_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      framing_break <= 1'b0;
    end else begin
      framing_break <= break_seen;
    end
  end

  // Tile bus output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    tile_target <= tile_index;
    tile_data <= head_data;
  end

  // Closed batches
  dms_queue #(
    .WIDTH(6),
    .DEPTH(2)
  ) u_batch_queue (
    .clk(clk),
    .reset_n(reset_n),
    .push(close_batch),
    .push_data({open_buffer, close_count, close_frame_end}),
    .pop(batch_take),
    .head_valid(batch_valid),
    .head_data({batch_buffer, batch_tile_count, batch_frame_end})
  );

endmodule
