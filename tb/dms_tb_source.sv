`timescale 1ns/1ps

// Raw tile source with optional random gaps and a model of the batching rules
module dms_tb_source
  import dms_tb_pkg::*;
(
  input  logic        clk,
  input  logic        sample,
  input  logic        raw_ready,
  output logic        raw_valid,
  output logic [63:0] raw_data,
  output logic        raw_first,
  output logic        raw_last
);

  logic [67:0] beats [0:RAW_LIMIT-1];
  int beat_count = 0;

  // Controls, changed by the test at rising clk edges only
  int position = 0;
  int end_position = 0;
  int gap_percent = 0;
  logic [31:0] random_state = 32'd1;

  int accepted = 0;
  int pass_accepted = 0;
  bit taken = 0;

  // Batches that the stream should form, from the framing rules
  int batch_count = 0;
  int tile_count = 0;
  int output_beat_count = 0;
  int batch_first_beat [0:BATCH_LIMIT-1];
  int batch_tiles [0:BATCH_LIMIT-1];
  bit batch_last [0:BATCH_LIMIT-1];
  int beat_batch [0:RAW_LIMIT-1];
  int open_tiles = 0;
  bit ends_in_frame = 0;

  initial begin
    raw_valid = 1'b0;
    raw_data = '0;
    raw_first = 1'b0;
    raw_last = 1'b0;
  end

  // Transfer at the coming edge
  always @(posedge sample) begin
    if (raw_valid === 1'b1 && raw_ready === 1'b1) begin
      accepted++;
      pass_accepted++;
      position++;
      taken = 1;
    end
  end

  // Next offer, held until taken
  always @(negedge clk) begin
    if (!raw_valid || taken) begin
      random_state = next_random(random_state);
      if (position < end_position && (random_state % 100) >= gap_percent) begin
        raw_valid = 1'b1;
        raw_data = beats[position][63:0];
        raw_first = beats[position][65];
        raw_last = beats[position][64];
      end else begin
        raw_valid = 1'b0;
      end
    end
    taken = 0;
  end

  function automatic void start(input int first, input int stop, input int gaps);
    if (position < end_position) begin
      bench_fail("raw source restarted before its pass was taken");
    end
    position = first;
    end_position = stop;
    gap_percent = gaps;
    pass_accepted = 0;
  endfunction

  function automatic bit done();
    return position >= end_position;
  endfunction

  task automatic load(input string directory);
    string path;
    path = {directory, "/raw.hex"};
    for (int i = 0; i < RAW_LIMIT; i++) begin
      beats[i] = '0;
    end
    $readmemh(path, beats);
    beat_count = -1;
    for (int i = 0; i < RAW_LIMIT; i++) begin
      if (beats[i][67] === 1'b1) begin
        beat_count = i;
        break;
      end
    end
    if (beat_count < 0) begin
      bench_fail({path, " is missing or has no end line"});
    end
    analyse();
  endtask

  function automatic void close_batch(input bit with_last);
    if (open_tiles == 0) begin
      return;
    end
    if (batch_count >= BATCH_LIMIT) begin
      bench_fail("too many batches in the case");
    end
    batch_first_beat[batch_count] = output_beat_count;
    batch_tiles[batch_count] = open_tiles;
    batch_last[batch_count] = with_last;
    output_beat_count += open_tiles * TILE_OUTPUT_BEATS;
    batch_count++;
    open_tiles = 0;
  endfunction

  // A beat without raw_first outside a frame is dropped, as in the hunt.
  // Every beat also notes the batch that its tile would join, which is the
  // number of batches closed before it.
  function automatic void analyse();
    bit in_frame;
    int tile_beat;
    in_frame = 0;
    tile_beat = 0;
    open_tiles = 0;
    batch_count = 0;
    tile_count = 0;
    output_beat_count = 0;
    for (int i = 0; i < beat_count; i++) begin
      bit first;
      bit last;
      first = beats[i][65];
      last = beats[i][64];

      if (!in_frame) begin
        if (!first) begin
          beat_batch[i] = batch_count;
          continue;
        end
        in_frame = 1;
        tile_beat = 0;
      end else if (first) begin
        close_batch(1);
        tile_beat = 0;
      end
      beat_batch[i] = batch_count;

      if (last && tile_beat != TILE_BEATS - 1) begin
        close_batch(1);
        in_frame = 0;
        tile_beat = 0;
        continue;
      end

      tile_beat++;
      if (tile_beat == TILE_BEATS) begin
        tile_beat = 0;
        open_tiles++;
        tile_count++;
        if (last || open_tiles == BATCH_TILES) begin
          close_batch(last);
        end
        if (last) begin
          in_frame = 0;
        end
      end
    end
    ends_in_frame = in_frame;
  endfunction

endmodule
