`timescale 1ns/1ps

// Output sink: drives rgb_ready and compares every beat taken with rgb.hex
module dms_tb_sink
  import dms_tb_pkg::*;
(
  input  logic        clk,
  input  logic        sample,
  input  logic        judge,
  input  logic        rgb_valid,
  input  logic [63:0] rgb_data,
  input  logic        rgb_last,
  output logic        rgb_ready
);

  logic [67:0] beats [0:RGB_LIMIT-1];
  int beat_count = 0;

  // Controls, changed by the test at rising clk edges only
  int ready_percent = 0;
  bit long_stalls = 0;
  bit forbid_valid = 0;
  int expected_index = 0;
  logic [31:0] random_state = 32'd7;

  int stall_left = 0;
  int received = 0;
  int last_count = 0;
  longint cycle = 0;
  longint beat_cycle [0:RGB_LIMIT-1];
  realtime last_beat_time = 0.0;

  initial begin
    rgb_ready = 1'b0;
  end

  // Compare what is taken at the coming edge
  always @(posedge sample) begin
    cycle++;
    if (judge) begin
      if (forbid_valid && rgb_valid === 1'b1) begin
        bench_fail("rgb_valid while the run bit is clear");
      end
      if (rgb_valid === 1'b1 && rgb_ready === 1'b1) begin
        take_beat();
      end
    end
  end

  // Ready pattern, with a stall of 50 to 177 cycles now and then if asked for
  always @(negedge clk) begin
    random_state = next_random(random_state);
    if (stall_left > 0) begin
      stall_left--;
      rgb_ready = 1'b0;
    end else if (long_stalls && random_state[31:24] == 8'd0) begin
      stall_left = 50 + int'(random_state[6:0]);
      rgb_ready = 1'b0;
    end else begin
      rgb_ready = (random_state % 100) < ready_percent;
    end
  end

  function automatic void take_beat();
    logic [67:0] expected;
    int tile;
    int beat;
    if (expected_index >= beat_count) begin
      bench_fail($sformatf("output beat %0d arrived, but only %0d are expected (data %016h, last %0b)",
                           expected_index, beat_count, rgb_data, rgb_last));
    end
    expected = beats[expected_index];
    tile = expected_index / TILE_OUTPUT_BEATS;
    beat = expected_index % TILE_OUTPUT_BEATS;
    if (rgb_data !== expected[63:0] || rgb_last !== expected[64]) begin
      bench_fail($sformatf("output beat %0d (tile %0d, beat %0d): expected %016h last %0b, got %016h last %0b",
                           expected_index, tile, beat, expected[63:0], expected[64], rgb_data, rgb_last));
    end
    beat_cycle[expected_index] = cycle;
    last_beat_time = $realtime;
    expected_index++;
    received++;
    if (rgb_last) begin
      last_count++;
    end
  endfunction

  function automatic bit done();
    return expected_index >= beat_count;
  endfunction

  task automatic load(input string directory);
    string path;
    path = {directory, "/rgb.hex"};
    for (int i = 0; i < RGB_LIMIT; i++) begin
      beats[i] = '0;
    end
    $readmemh(path, beats);
    beat_count = -1;
    for (int i = 0; i < RGB_LIMIT; i++) begin
      if (beats[i][67] === 1'b1) begin
        beat_count = i;
        break;
      end
    end
    if (beat_count < 0) begin
      bench_fail({path, " is missing or has no end line"});
    end
  endtask

endmodule
