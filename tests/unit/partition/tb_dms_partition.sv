`timescale 1ps/1ps

// Unit testbench of one partition. It drives the pins as the top does, with
// each complete tile of a case computed as a batch of its own, and compares
// the drained words with the case's rgb.hex.
module tb_dms_partition;
  import dms_pkg::*;

  localparam int PERIOD = 889;
  localparam int MAX_LINES = 16384;
  localparam int MAX_TILES = 64;

  // Options
  string case_folder = "tests/cases/single_tile";
  int    partition = 5;
  int    tile_limit = MAX_TILES;
  int    start_gap = START_GAP;
  int    end_gap = END_GAP;
  int    reset_cycle = 0;
  int    seed = 1;

  // Pins
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         weight_valid = 1'b0;
  logic [1:0]   weight_kind = 2'd0;
  logic [127:0] weight_data = '0;
  logic         tile_valid = 1'b0;
  logic [2:0]   tile_target = 3'd0;
  logic [63:0]  tile_data = '0;
  logic         command_valid = 1'b0;
  logic [3:0]   command_code = 4'd0;
  logic [2:0]   command_target = 3'd0;
  logic         chain_in_valid = 1'b0;
  logic [63:0]  chain_in_data = '0;
  logic         chain_out_valid;
  logic [63:0]  chain_out_data;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = 4'd0;
  logic [3:0]   scan_out;

  always #(PERIOD / 2) clk = !clk;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files
  logic [255:0] bank [BANK_WORDS];
  logic [67:0]  raw_lines [MAX_LINES];
  logic [67:0]  rgb_lines [MAX_LINES];
  logic [63:0]  tiles [MAX_TILES][TILE_BEATS];
  int           tile_count;
  int           rgb_count;

  // Cycle counter and abort for the reset run
  longint cycle = 0;
  bit     abort = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Framing as the dispatcher applies it: hunt for raw_first, drop cut tiles
  task automatic split_tiles();
    bit hunting = 1'b1;
    int beat = 0;
    logic [63:0] current [TILE_BEATS];
    tile_count = 0;
    for (int line = 0; line < MAX_LINES; line++) begin
      bit first;
      bit last;
      if (raw_lines[line][67]) begin
        break;
      end
      first = raw_lines[line][65];
      last = raw_lines[line][64];
      if (first) begin
        beat = 0;
        hunting = 1'b0;
      end
      if (hunting) begin
        continue;
      end
      current[beat] = raw_lines[line][63:0];
      if (last && beat != TILE_BEATS - 1) begin
        beat = 0;
        hunting = 1'b1;
        continue;
      end
      beat++;
      if (beat == TILE_BEATS) begin
        beat = 0;
        if (tile_count < MAX_TILES) begin
          tiles[tile_count] = current;
          tile_count++;
        end
        hunting = last;
      end
    end
    rgb_count = 0;
    while (rgb_count < MAX_LINES && !rgb_lines[rgb_count][67]) begin
      rgb_count++;
    end
  endtask

  // Command bus, shared by the tile, batch and drain processes
  int command_tickets = 0;
  int command_served = 0;
  logic [3:0] command_queue_code [$];
  logic [2:0] command_queue_target [$];

  task automatic send_command(logic [3:0] code, logic [2:0] target);
    int ticket = command_tickets;
    command_tickets++;
    command_queue_code.push_back(code);
    command_queue_target.push_back(target);
    while (command_served <= ticket) begin
      @(negedge clk);
    end
  endtask

  // Set while the tile loader drives a tile start itself
  bit command_direct = 1'b0;

  always @(negedge clk) begin
    if (command_direct) begin
    end else if (command_queue_code.size() != 0 && !abort) begin
      command_valid <= 1'b1;
      command_code <= command_queue_code.pop_front();
      command_target <= command_queue_target.pop_front();
      command_served <= command_served + 1;
    end else begin
      if (abort) begin
        command_queue_code.delete();
        command_queue_target.delete();
        command_served <= command_tickets;
      end
      command_valid <= 1'b0;
      command_code <= 4'($urandom_range(0, 15));
      command_target <= 3'($urandom_range(0, 7));
    end
  end

  // Tile load, with beats for other partitions and idle cycles in between
  task automatic load_tile(int tile, int buffer);
    int beat = 0;
    if ($urandom_range(0, 1) == 1) begin
      send_command(buffer ? CMD_TILE_START_1 : CMD_TILE_START_0, 3'(partition));
    end else begin
      // Tile start in the same cycle as the first beat
      @(posedge clk);
      command_direct = 1'b1;
      @(negedge clk);
      command_valid <= 1'b1;
      command_code <= buffer ? CMD_TILE_START_1 : CMD_TILE_START_0;
      command_target <= 3'(partition);
      tile_valid <= 1'b1;
      tile_target <= 3'(partition);
      tile_data <= tiles[tile][0];
      beat = 1;
      @(negedge clk);
      command_valid <= 1'b0;
      tile_valid <= 1'b0;
      #1 command_direct = 1'b0;
    end
    while (beat < TILE_BEATS && !abort) begin
      @(negedge clk);
      if ($urandom_range(0, 7) == 0) begin
        tile_valid <= $urandom_range(0, 1) == 1;
        tile_target <= 3'(partition + $urandom_range(1, 7));
        tile_data <= {$urandom, $urandom};
      end else begin
        tile_valid <= 1'b1;
        tile_target <= 3'(partition);
        tile_data <= tiles[tile][beat];
        beat++;
      end
    end
    @(negedge clk);
    tile_valid <= 1'b0;
  endtask

  // Weight bus
  function automatic logic [127:0] bank_beat(int number);
    return number[0] ? bank[number >> 1][255:128] : bank[number >> 1][127:0];
  endfunction

  task automatic send_beat(logic [1:0] kind, logic [127:0] data);
    @(negedge clk);
    weight_valid <= 1'b1;
    weight_kind <= kind;
    weight_data <= data;
    @(negedge clk);
    weight_valid <= 1'b0;
    weight_kind <= 2'($urandom_range(0, 3));
    weight_data <= {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic idle_bus(int count);
    repeat (count) begin
      @(negedge clk);
      weight_valid <= 1'b0;
      weight_kind <= 2'($urandom_range(0, 3));
      weight_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  // One batch: the program's layers with the top's gaps
  longint batch_start_cycle;
  longint batch_end_cycle;
  longint head_start_cycle;
  bit     drained = 1'b1;

  task automatic run_batch(int buffer);
    send_command(buffer ? CMD_BATCH_START_1 : CMD_BATCH_START_0, 3'($urandom_range(0, 7)));
    batch_start_cycle = cycle;
    for (int index = 0; index < MAX_LAYERS && !abort; index++) begin
      logic [255:0] word;
      layer_descriptor_t layer;
      sequence_fields_t fields;
      int taps;
      int channels;
      int beats;
      int groups;
      word = bank[int'(DESCRIPTOR_BASE) + index];
      layer = layer_descriptor_t'(word[127:0]);
      fields = sequence_fields_t'(word[255:128]);
      taps = layer.kernel3 ? 9 : 1;
      channels = int'(layer.source_channels) + int'(layer.skip_channels);
      beats = int'(layer.out_groups) * taps * channels / 2;
      groups = (int'(layer.window_size) * int'(layer.window_size) + LANE_COLUMNS - 1) / LANE_COLUMNS;

      // The previous tile must have left the output buffer
      if (layer.head) begin
        while (!drained && !abort) begin
          @(negedge clk);
        end
        head_start_cycle = cycle;
      end

      send_beat(KIND_DESCRIPTOR, word[127:0]);
      for (int group = 0; group < int'(layer.out_groups); group++) begin
        send_beat(KIND_SCALE, bank_beat(int'(fields.scale_beat) + group));
      end
      idle_bus(start_gap);
      for (int group = 0; group < groups && !abort; group++) begin
        for (int beat = 0; beat < beats && !abort; beat++) begin
          send_beat(KIND_WEIGHT, bank_beat(int'(fields.weight_beat) + beat));
        end
      end
      idle_bus(end_gap);
      if (fields.last_layer) begin
        break;
      end
    end
    batch_end_cycle = cycle;
  endtask

  // Drain: eight commands of 16 words, at random spacing
  int expected_words [$];
  int drain_tile [$];
  int received = 0;

  task automatic drain_tile_words(int tile);
    for (int burst = 0; burst < BURSTS_PER_TILE && !abort; burst++) begin
      drain_tile.push_back(tile);
      send_command(CMD_DRAIN, 3'(partition));
      wait_cycles($urandom_range(0, 2 * BURST_WORDS + 8));
    end
    while (received < 128 * (tile + 1) && !abort) begin
      @(negedge clk);
    end
    drained = 1'b1;
  endtask

  // Chain: words from the east pass through, drained words are checked
  int   errors = 0;
  int   compared = 0;
  int   passed_through = 0;
  logic east_valid = 1'b0;
  logic [63:0] east_data;
  int   first_word_latency = -1;
  int   line;
  longint first_drain_cycle = -1;

  always @(negedge clk) begin
    if (drained && !abort && $urandom_range(0, 15) == 0) begin
      chain_in_valid <= 1'b1;
      chain_in_data <= {$urandom, $urandom};
    end else begin
      chain_in_valid <= 1'b0;
      chain_in_data <= {$urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    if (rst_n && command_valid && command_code == CMD_DRAIN && command_target == 3'(partition) && first_drain_cycle < 0) begin
      first_drain_cycle = cycle;
    end
  end

  always @(posedge clk) begin
    east_valid <= chain_in_valid;
    east_data <= chain_in_data;
    if (chain_out_valid && rst_n && !abort) begin
      if (east_valid) begin
        passed_through++;
        if (chain_out_data !== east_data) begin
          errors++;
          $display("chain word from the east changed: %016h, expected %016h", chain_out_data, east_data);
        end
      end else begin
        line = received;
        if (first_word_latency < 0) begin
          first_word_latency = int'(cycle - first_drain_cycle);
        end
        if (line >= rgb_count) begin
          errors++;
          $display("word %0d drained beyond the %0d expected", line, rgb_count);
        end else if (chain_out_data !== rgb_lines[line][63:0]) begin
          errors++;
          if (errors < 20) begin
            $display("tile %0d word %0d: %016h, expected %016h", line / 128, line % 128, chain_out_data, rgb_lines[line][63:0]);
          end
        end
        compared++;
        received++;
      end
    end
  end

  // No control output or macro enable may be unknown once a reset has acted
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    if (reset_done && $isunknown({chain_out_valid, scan_out, dut.input_enable, dut.input_write, dut.activation_enable, dut.activation_write, dut.skip_1_enable, dut.skip_1_write, dut.skip_2_enable, dut.skip_2_write, dut.output_enable, dut.output_write})) begin
      errors++;
      if (errors < 20) begin
        $display("unknown control output or macro enable at cycle %0d", cycle);
      end
    end
  end

  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    wait_cycles(cycles);
    rst_n <= 1'b1;
    wait_cycles(4);
  endtask

  initial begin
    int tiles_run;
    void'($value$plusargs("case=%s", case_folder));
    void'($value$plusargs("partition=%d", partition));
    void'($value$plusargs("tiles=%d", tile_limit));
    void'($value$plusargs("start_gap=%d", start_gap));
    void'($value$plusargs("end_gap=%d", end_gap));
    void'($value$plusargs("reset_cycle=%d", reset_cycle));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int line = 0; line < MAX_LINES; line++) begin
      raw_lines[line] = {4'h8, 64'd0};
      rgb_lines[line] = {4'h8, 64'd0};
    end
    $readmemh({case_folder, "/bank.hex"}, bank);
    $readmemh({case_folder, "/raw.hex"}, raw_lines);
    $readmemh({case_folder, "/rgb.hex"}, rgb_lines);
    split_tiles();
    tiles_run = (tile_count < tile_limit) ? tile_count : tile_limit;
    $display("case %s: %0d tiles, %0d output words, running %0d tiles in partition %0d", case_folder, tile_count, rgb_count, tiles_run, partition);
    if (rgb_count != 128 * tile_count) begin
      $display("rgb.hex holds %0d words for %0d tiles", rgb_count, tile_count);
      errors++;
    end

    // Every group must last the eight cycles that the requantizer takes
    for (int index = 0; index < MAX_LAYERS; index++) begin
      logic [255:0] word;
      layer_descriptor_t layer;
      int group_cycles;
      word = bank[int'(DESCRIPTOR_BASE) + index];
      layer = layer_descriptor_t'(word[127:0]);
      group_cycles = (layer.kernel3 ? 9 : 1) * (int'(layer.source_channels) + int'(layer.skip_channels));
      if (group_cycles < 8) begin
        $display("SKIP %s: layer %0d has groups of %0d cycles, fewer than the 8 of the requantizer", case_folder, index, group_cycles);
        $display("0 passed, 0 failed, 1 skipped");
        $finish;
      end
      if (word[150]) begin
        break;
      end
    end

    apply_reset(16);
    reset_done = 1'b1;

    // A reset in the middle of a batch must leave the partition ready
    if (reset_cycle > 0) begin
      fork
        begin
          load_tile(0, 1);
          run_batch(1);
        end
        begin
          wait_cycles(reset_cycle);
          abort = 1'b1;
          rst_n <= 1'b0;
        end
      join
      wait_cycles(20);
      weight_valid <= 1'b0;
      tile_valid <= 1'b0;
      abort = 1'b0;
      rst_n <= 1'b1;
      wait_cycles(4);
      $display("reset after %0d cycles of a batch", reset_cycle);
    end

    load_tile(0, 0);
    for (int tile = 0; tile < tiles_run; tile++) begin
      drained = tile == 0;
      fork
        run_batch(tile % 2);
        begin
          if (tile + 1 < tiles_run) begin
            wait_cycles($urandom_range(0, 400));
            load_tile(tile + 1, (tile + 1) % 2);
          end
        end
        begin
          if (tile > 0) begin
            wait_cycles($urandom_range(0, 200));
            drain_tile_words(tile - 1);
          end
        end
      join
      $display("tile %0d: batch of %0d cycles, head layer from cycle %0d", tile, batch_end_cycle - batch_start_cycle, head_start_cycle - batch_start_cycle);
    end
    if (tiles_run > 0) begin
      drained = 1'b0;
      drain_tile_words(tiles_run - 1);
    end
    wait_cycles(50);

    if (received != 128 * tiles_run) begin
      errors++;
      $display("%0d words drained, %0d expected", received, 128 * tiles_run);
    end
    $display("drain latency: first word %0d cycles after the drain command at the pins", first_word_latency);
    $display("%0d words compared, %0d passed through from the east", compared, passed_through);
    if (errors == 0) begin
      $display("PASS %s", case_folder);
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "FAIL %s: %0d errors", case_folder, errors);
    end
    $finish;
  end

endmodule
