`timescale 1ns/1ps

// Bench of one dms_partition at its own pins, with every tile of a case run as a batch of one
module dms_partition_tb;
  import dms_tb_pkg::*;
  import dms_pkg::LANE_COLUMNS;
  import dms_pkg::START_GAP;
  import dms_pkg::END_GAP;

  // Command codes and weight bus kinds
  localparam logic [3:0] TILE_START_0 = 4'd1;
  localparam logic [3:0] TILE_START_1 = 4'd2;
  localparam logic [3:0] BATCH_START_0 = 4'd3;
  localparam logic [3:0] BATCH_START_1 = 4'd4;
  localparam logic [3:0] DRAIN = 4'd5;
  localparam logic [1:0] KIND_WEIGHT = 2'd0;
  localparam logic [1:0] KIND_SCALE = 2'd1;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd2;

  localparam int TILE_LIMIT = 64;
  localparam int DRAIN_WORDS = 16;
  localparam int DRAINS_PER_TILE = TILE_OUTPUT_BEATS / DRAIN_WORDS;
  localparam int RESET_CYCLES = 16;

  // The words of a drain come one every other cycle, so a longer silence
  // while words are owed is a lost drain
  localparam int DRAIN_SILENCE_LIMIT = 64;

  // Options
  string case_name = "single_tile";
  string case_root = "tests/cases";
  int partition = 5;
  int reset_cycle = 0;
  int seed = 1;
  real period_ns = 0.889;
  real limit_us = 300.0;

  // Clock, strobe and pins. The bench drives at falling edges and samples
  // 10 ps before each rising edge. Test code runs at rising edges.
  logic clk = 1'b0;
  logic sample = 1'b0;
  logic rst_n = 1'b0;
  logic         weight_valid = 1'b0;
  logic [1:0]   weight_kind = '0;
  logic [127:0] weight_data = '0;
  logic         tile_valid = 1'b0;
  logic [2:0]   tile_target = '0;
  logic [63:0]  tile_data = '0;
  logic         command_valid = 1'b0;
  logic [3:0]   command_code = '0;
  logic [2:0]   command_target = '0;
  logic         chain_in_valid = 1'b0;
  logic [63:0]  chain_in_data = '0;
  logic         chain_out_valid;
  logic [63:0]  chain_out_data;
  logic [3:0]   scan_out;

  dms_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .partition_id(3'(partition)),
    .weight_valid(weight_valid),
    .weight_kind(weight_kind),
    .weight_data(weight_data),
    .tile_valid(tile_valid),
    .tile_target(tile_target),
    .tile_data(tile_data),
    .command_valid(command_valid),
    .command_code(command_code),
    .command_target(command_target),
    .chain_in_valid(chain_in_valid),
    .chain_in_data(chain_in_data),
    .chain_out_valid(chain_out_valid),
    .chain_out_data(chain_out_data),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2 - 10) / 1000.0);
      sample = 1'b1;
      #0.010;
      sample = 1'b0;
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    bench_fail($sformatf("watchdog: still running after %0.0f us", limit_us));
  end

  // Case files
  logic [255:0] bank [0:BANK_WORDS-1];
  logic [67:0]  raw_lines [0:RAW_LIMIT-1];
  logic [67:0]  rgb_lines [0:RGB_LIMIT-1];
  logic [63:0]  tiles [TILE_LIMIT][TILE_BEATS];
  int tile_count = 0;
  int rgb_count = 0;

  // Complete tiles of the stream, by the framing rules of the top
  function automatic void split_tiles();
    bit hunting;
    int beat;
    hunting = 1;
    beat = 0;
    for (int line = 0; line < RAW_LIMIT && raw_lines[line][67] !== 1'b1; line++) begin
      bit first;
      bit last;
      first = raw_lines[line][65];
      last = raw_lines[line][64];
      if (first) begin
        hunting = 0;
        beat = 0;
      end
      if (hunting) begin
        continue;
      end
      if (tile_count < TILE_LIMIT) begin
        tiles[tile_count][beat] = raw_lines[line][63:0];
      end
      if (last && beat != TILE_BEATS - 1) begin
        hunting = 1;
        beat = 0;
        continue;
      end
      beat++;
      if (beat == TILE_BEATS) begin
        beat = 0;
        tile_count++;
        hunting = last;
      end
    end
    if (tile_count > TILE_LIMIT) begin
      bench_fail($sformatf("case %s has more than %0d tiles", case_name, TILE_LIMIT));
    end
    while (rgb_count < RGB_LIMIT && rgb_lines[rgb_count][67] !== 1'b1) begin
      rgb_count++;
    end
    if (tile_count == 0 || rgb_count != tile_count * TILE_OUTPUT_BEATS) begin
      bench_fail($sformatf("case %s: %0d tiles but %0d output beats", case_name, tile_count, rgb_count));
    end
  endfunction

  // Idle values. Whatever a bus carries while its valid is 0 must be
  // ignored, so the buses carry random values then, with this partition as
  // target and the commands that act on one target picked more often.
  bit abort = 0;
  logic [31:0] command_random = 32'd1;
  logic [31:0] weight_random = 32'd2;
  logic [31:0] tile_random = 32'd3;
  logic [31:0] chain_random = 32'd4;

  function automatic logic [31:0] step(ref logic [31:0] state);
    state = next_random(state);
    return state;
  endfunction

  function automatic logic [127:0] random_wide(ref logic [31:0] state);
    logic [127:0] value;
    for (int i = 0; i < 4; i++) begin
      value[32*i +: 32] = step(state);
    end
    return value;
  endfunction

  // Command bus
  logic [3:0] command_codes [$];
  logic [2:0] command_targets [$];
  int commands_queued = 0;
  int commands_sent = 0;

  always @(negedge clk) begin
    logic [31:0] value;
    value = step(command_random);
    if (abort) begin
      command_codes.delete();
      command_targets.delete();
      commands_sent = commands_queued;
    end
    if (command_codes.size() != 0) begin
      command_valid = 1'b1;
      command_code = command_codes.pop_front();
      command_target = command_targets.pop_front();
      commands_sent++;
    end else begin
      command_valid = 1'b0;
      case (value[1:0])
        2'd0: command_code = DRAIN;
        2'd1: command_code = value[2] ? TILE_START_1 : TILE_START_0;
        default: command_code = value[7:4];
      endcase
      command_target = value[8] ? 3'(partition) : value[11:9];
    end
  end

  task automatic send_command(input logic [3:0] code, input logic [2:0] target);
    int ticket;
    ticket = commands_queued;
    commands_queued++;
    command_codes.push_back(code);
    command_targets.push_back(target);
    while (commands_sent <= ticket && !abort) begin
      @(posedge clk);
    end
  endtask

  // Weight bus. A beat takes two cycles, valid in the first.
  logic         weight_beats [$];
  logic [1:0]   weight_kinds [$];
  logic [127:0] weight_words [$];
  bit weight_second = 0;

  always @(negedge clk) begin
    if (abort) begin
      weight_beats.delete();
      weight_kinds.delete();
      weight_words.delete();
    end
    if (!weight_second && weight_beats.size() != 0 && weight_beats[0]) begin
      void'(weight_beats.pop_front());
      weight_valid = 1'b1;
      weight_kind = weight_kinds.pop_front();
      weight_data = weight_words.pop_front();
      weight_second = 1;
    end else begin
      if (!weight_second && weight_beats.size() != 0) begin
        void'(weight_beats.pop_front());
        void'(weight_kinds.pop_front());
        void'(weight_words.pop_front());
      end
      weight_second = 0;
      weight_valid = 1'b0;
      weight_kind = 2'(step(weight_random));
      weight_data = random_wide(weight_random);
    end
  end

  function automatic void queue_beat(input logic [1:0] kind, input logic [127:0] data);
    weight_beats.push_back(1'b1);
    weight_kinds.push_back(kind);
    weight_words.push_back(data);
  endfunction

  function automatic void queue_idle(input int cycles);
    repeat (cycles) begin
      weight_beats.push_back(1'b0);
      weight_kinds.push_back(2'd0);
      weight_words.push_back('0);
    end
  endfunction

  function automatic logic [127:0] bank_beat(input int number);
    return number[0] ? bank[number >> 1][255:128] : bank[number >> 1][127:0];
  endfunction

  // Tile bus, with beats for other partitions and idle cycles between ours
  logic [63:0] tile_beats [$];

  always @(negedge clk) begin
    logic [31:0] value;
    value = step(tile_random);
    if (abort) begin
      tile_beats.delete();
    end
    if (tile_beats.size() != 0 && value[2:0] != 3'd0) begin
      tile_valid = 1'b1;
      tile_target = 3'(partition);
      tile_data = tile_beats.pop_front();
    end else begin
      tile_valid = value[3];
      tile_target = value[3] ? 3'(partition) + 3'(1 + value[6:4] % 7) : value[6:4];
      tile_data = {step(tile_random), step(tile_random)};
    end
  end

  task automatic load_tile(input int tile, input bit buffer);
    send_command(buffer ? TILE_START_1 : TILE_START_0, 3'(partition));
    for (int beat = 0; beat < TILE_BEATS && !abort; beat++) begin
      tile_beats.push_back(tiles[tile][beat]);
    end
    while (tile_beats.size() != 0 && !abort) begin
      @(posedge clk);
    end
  endtask

  // Drains and the chain. Words from the east come only while no drained
  // word is owed, because a drain must never meet them.
  int drains_queued = 0;
  int words_received = 0;
  int words_passed = 0;
  bit judging = 0;

  function automatic int words_owed();
    return drains_queued * DRAIN_WORDS - words_received;
  endfunction

  always @(negedge clk) begin
    logic [31:0] value;
    value = step(chain_random);
    chain_in_valid = judging && !abort && words_owed() == 0 && value[3:0] == 4'd0;
    chain_in_data = {step(chain_random), step(chain_random)};
  end

  task automatic drain_tile(input int tile);
    for (int burst = 0; burst < DRAINS_PER_TILE && !abort; burst++) begin
      drains_queued++;
      send_command(DRAIN, 3'(partition));
      repeat (step(chain_random) % 40) @(posedge clk);
    end
    while (words_received < (tile + 1) * TILE_OUTPUT_BEATS && !abort) begin
      @(posedge clk);
    end
  endtask

  // Chain checks, from the first reset on
  logic east_valid = 1'b0;
  logic [63:0] east_data = '0;
  int silent_cycles = 0;
  int reset_low = 0;
  int reset_high = 0;

  always @(posedge sample) begin
    if (rst_n !== 1'b1) begin
      reset_low++;
      reset_high = 0;
    end else begin
      reset_high++;
    end
    if (judging && reset_high > 2) begin
      if ($isunknown(chain_out_valid)) begin
        bench_fail("chain_out_valid is unknown after reset");
      end
      if (chain_out_valid && $isunknown(chain_out_data)) begin
        bench_fail("chain_out_data is unknown in a valid word");
      end
      if (east_valid && !chain_out_valid) begin
        bench_fail($sformatf("word %016h from the east did not come out", east_data));
      end
      if (chain_out_valid && east_valid) begin
        if (chain_out_data !== east_data) begin
          bench_fail($sformatf("word from the east changed from %016h to %016h", east_data, chain_out_data));
        end
        words_passed++;
      end else if (chain_out_valid) begin
        take_word();
      end
      silent_cycles = (chain_out_valid || words_owed() == 0) ? 0 : silent_cycles + 1;
      if (silent_cycles > DRAIN_SILENCE_LIMIT) begin
        bench_fail($sformatf("%0d drained words owed, but none came for %0d cycles", words_owed(), silent_cycles));
      end
    end
    east_valid = chain_in_valid;
    east_data = chain_in_data;
  end

  function automatic void take_word();
    int tile;
    int word;
    tile = words_received / TILE_OUTPUT_BEATS;
    word = words_received % TILE_OUTPUT_BEATS;
    if (words_owed() <= 0 || words_received >= rgb_count) begin
      bench_fail($sformatf("drained word %016h arrived, but no drain asked for it", chain_out_data));
    end
    if (chain_out_data !== rgb_lines[words_received][63:0]) begin
      bench_fail($sformatf("tile %0d word %0d: expected %016h, got %016h", tile, word,
                           rgb_lines[words_received][63:0], chain_out_data));
    end
    words_received++;
  endfunction

  // One batch: the program's layers with the top's gaps. A head layer
  // writes the output buffer, so it waits until the tile before has been
  // drained.
  task automatic run_batch(input bit buffer, input int drained_words);
    send_command(buffer ? BATCH_START_1 : BATCH_START_0, 3'(step(command_random)));
    for (int index = 0; index < MAX_LAYERS && !abort; index++) begin
      logic [255:0] word;
      int taps;
      int channels;
      int groups;
      int size;
      int beats;
      int weight_beat;
      int scale_beat;
      word = bank[DESCRIPTOR_BASE + index];
      taps = word[23] ? 9 : 1;
      channels = int'(word[8:3]) + int'(word[15:11]);
      groups = int'(word[22:20]);
      size = int'(word[36:32]);
      beats = groups * taps * channels / 2;
      weight_beat = int'(word[138:128]);
      scale_beat = int'(word[149:139]);

      if (word[42]) begin
        while ((weight_beats.size() != 0 || words_received < drained_words) && !abort) begin
          @(posedge clk);
        end
      end
      queue_beat(KIND_DESCRIPTOR, word[127:0]);
      for (int group = 0; group < groups; group++) begin
        queue_beat(KIND_SCALE, bank_beat(scale_beat + group));
      end
      queue_idle(START_GAP);
      for (int position = 0; position < (size * size + LANE_COLUMNS - 1) / LANE_COLUMNS; position++) begin
        for (int beat = 0; beat < beats; beat++) begin
          queue_beat(KIND_WEIGHT, bank_beat(weight_beat + beat));
        end
      end
      queue_idle(END_GAP);
      if (word[150]) begin
        break;
      end
    end
    while (weight_beats.size() != 0 && !abort) begin
      @(posedge clk);
    end
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    abort = 0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  initial begin
    string folder;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("partition=%d", partition));
    void'($value$plusargs("reset_cycle=%d", reset_cycle));
    void'($value$plusargs("seed=%d", seed));
    command_random = 32'(seed) ^ 32'h51ED_270B;
    weight_random = 32'(seed) ^ 32'h2545_F491;
    tile_random = 32'(seed) ^ 32'h9E37_79B9;
    chain_random = 32'(seed) ^ 32'h7F4A_7C15;
    if (partition < 0 || partition > 7) begin
      bench_fail($sformatf("partition %0d does not exist", partition));
    end

    folder = {case_root, "/", case_name};
    for (int i = 0; i < RAW_LIMIT; i++) begin
      raw_lines[i] = {4'h8, 64'd0};
    end
    for (int i = 0; i < RGB_LIMIT; i++) begin
      rgb_lines[i] = {4'h8, 64'd0};
    end
    $readmemh({folder, "/bank.hex"}, bank);
    $readmemh({folder, "/raw.hex"}, raw_lines);
    $readmemh({folder, "/rgb.hex"}, rgb_lines);
    if (bank[DESCRIPTOR_BASE] === '0 || $isunknown(bank[DESCRIPTOR_BASE])) begin
      bench_fail({folder, "/bank.hex is missing or has no first descriptor"});
    end
    split_tiles();
    $display("case %s in partition %0d: %0d tiles, seed %0d", case_name, partition, tile_count, seed);

    apply_reset();
    judging = 1;

    // Reset in the middle of a batch, with a tile in the other buffer
    if (reset_cycle > 0) begin
      fork
        begin
          load_tile(tile_count - 1, 1);
          run_batch(1, 0);
        end
        begin
          repeat (reset_cycle) @(posedge clk);
          abort = 1;
        end
      join
      $display("%0.3f ns: reset %0d cycles into a batch", $realtime, reset_cycle);
      apply_reset();
    end

    // Batch t computes tile t while tile t + 1 loads and tile t - 1 drains
    load_tile(0, 0);
    for (int tile = 0; tile < tile_count; tile++) begin
      fork
        run_batch(tile[0], tile * TILE_OUTPUT_BEATS);
        begin
          if (tile + 1 < tile_count) begin
            repeat (step(tile_random) % 400) @(posedge clk);
            load_tile(tile + 1, !tile[0]);
          end
        end
        begin
          if (tile > 0) begin
            repeat (step(chain_random) % 200) @(posedge clk);
            drain_tile(tile - 1);
          end
        end
      join
    end
    drain_tile(tile_count - 1);

    // A stray word after the last one fails in the checks
    repeat (200) @(posedge clk);
    $display("%0d drained words checked, %0d words from the east passed through", words_received, words_passed);
    $display("BENCH PASS");
    $finish;
  end

endmodule
