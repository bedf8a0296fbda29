// Unit testbench of dms_top: register port, framing, weight broadcast, merge order and resets
`timescale 1ps / 1ps

module tb_dms_top;
  import dms_pkg::*;

  localparam int CLK_HIGH = 444;
  localparam int CLK_LOW = 445;
  localparam int REG_HALF = 2500;
  localparam int MAX_TILES = 256;
  localparam int DRIVE = 100;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        raw_valid;
  logic        raw_ready;
  logic [63:0] raw_data;
  logic        raw_first;
  logic        raw_last;
  logic        rgb_valid;
  logic        rgb_ready;
  logic [63:0] rgb_data;
  logic        rgb_last;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  dms_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .raw_valid(raw_valid),
    .raw_ready(raw_ready),
    .raw_data(raw_data),
    .raw_first(raw_first),
    .raw_last(raw_last),
    .rgb_valid(rgb_valid),
    .rgb_ready(rgb_ready),
    .rgb_data(rgb_data),
    .rgb_last(rgb_last),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever begin
      #CLK_LOW clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1234;
    forever begin
      #REG_HALF reg_clk = 1'b1;
      #REG_HALF reg_clk = 1'b0;
    end
  end

  // Case data
  logic [255:0] bank_image [BANK_WORDS];
  logic [63:0]  tile_raw [MAX_TILES][TILE_BEATS];
  logic [63:0]  tile_rgb [MAX_TILES][TILE_WORDS];
  int           tile_total;
  logic [65:0]  case_beats [$];
  logic [64:0]  case_words [$];

  int errors = 0;
  int cycle = 0;
  bit reset_acted = 1'b0;
  string case_dir;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Raw source with random gaps. Each beat carries a tag, tile * 256 + beat,
  // or -1 for a beat that belongs to no tile.
  logic [65:0] raw_queue [$];
  int          raw_tags [$];
  int          raw_valid_percent = 80;

  always @(posedge clk) begin
    automatic bit transfer = raw_valid && raw_ready;
    if (transfer) begin
      model_accept(raw_queue[0][65], raw_queue[0][64], raw_tags[0]);
      void'(raw_queue.pop_front());
      void'(raw_tags.pop_front());
    end
    if (transfer || !raw_valid) begin
      if (raw_queue.size() != 0 && $urandom_range(99) < raw_valid_percent) begin
        raw_valid <= #DRIVE 1'b1;
        {raw_first, raw_last, raw_data} <= #DRIVE raw_queue[0];
      end else begin
        raw_valid <= #DRIVE 1'b0;
        {raw_first, raw_last, raw_data} <= #DRIVE {2'b00, 64'hDEAD_BEEF_0BAD_F00D};
      end
    end
  end

  task automatic push_beat(input bit first, input bit last, input logic [63:0] data, input int tag);
    raw_queue.push_back({first, last, data});
    raw_tags.push_back(tag);
  endtask

  // A frame of whole tiles
  task automatic push_frame(input int tiles [$]);
    foreach (tiles[i]) begin
      for (int beat = 0; beat < TILE_BEATS; beat++) begin
        push_beat(i == 0 && beat == 0, i == tiles.size() - 1 && beat == TILE_BEATS - 1,
                  tile_raw[tiles[i]][beat], tiles[i] * 256 + beat);
      end
    end
  endtask

  // The first beats of a tile, the last of them flagged as it says
  task automatic push_partial(input int tile, input int beats, input bit first, input bit last_on_end);
    for (int beat = 0; beat < beats; beat++) begin
      push_beat(first && beat == 0, last_on_end && beat == beats - 1, tile_raw[tile][beat], tile * 256 + beat);
    end
  endtask

  task automatic push_junk(input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      push_beat(1'b0, beat == beats / 2, {$urandom, $urandom}, -1);
    end
  endtask

  // Framing model, fed with every accepted beat
  bit          model_expect = 1'b1;
  bit          model_hunting = 1'b1;
  bit          model_frame_start = 1'b0;
  int          model_beat = 0;
  int          model_tile_id;
  bit          model_tile_ok;
  int          model_tiles [$];
  logic [64:0] expected [$];
  int          batches_expected = 0;

  task automatic model_close(input bit frame_end);
    foreach (model_tiles[i]) begin
      if (!model_expect) begin
        break;
      end
      for (int word = 0; word < TILE_WORDS; word++) begin
        expected.push_back({frame_end && i == model_tiles.size() - 1 && word == TILE_WORDS - 1,
                            tile_rgb[model_tiles[i]][word]});
      end
    end
    model_tiles = {};
    batches_expected++;
  endtask

  task automatic model_cut();
    model_beat = 0;
    if (model_tiles.size() != 0) begin
      model_close(1'b1);
    end
  endtask

  task automatic model_accept(input bit first, input bit last, input int tag);
    if (model_hunting) begin
      if (!first) begin
        return;
      end
      model_hunting = 1'b0;
      model_frame_start = 1'b1;
    end
    if (first && !model_frame_start) begin
      model_cut();
      model_frame_start = 1'b1;
    end
    if (last && model_beat != TILE_BEATS - 1) begin
      model_cut();
      model_hunting = 1'b1;
      model_frame_start = 1'b0;
      return;
    end
    if (model_beat == 0) begin
      model_tile_id = tag >= 0 ? tag / 256 : -1;
      model_tile_ok = tag >= 0 && tag % 256 == 0;
    end else if (tag != model_tile_id * 256 + model_beat) begin
      model_tile_ok = 1'b0;
    end
    model_beat++;
    model_frame_start = 1'b0;
    if (model_beat == TILE_BEATS) begin
      model_beat = 0;
      if (!model_tile_ok && model_expect) begin
        fail("stimulus formed a tile from beats of different tiles");
      end
      model_tiles.push_back(model_tile_id);
      if (last) begin
        model_close(1'b1);
        model_frame_start = 1'b1;
      end else if (model_tiles.size() == PARTITIONS) begin
        model_close(1'b0);
      end
    end
  endtask

  task automatic model_reset();
    model_hunting = 1'b1;
    model_frame_start = 1'b0;
    model_beat = 0;
    model_tiles = {};
    expected = {};
  endtask

  // Output sink and checker
  int rgb_ready_percent = 100;
  int words_received = 0;
  int frames_received = 0;

  always @(posedge clk) begin
    if (reset_acted && rgb_valid && rgb_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected output word %h", rgb_data));
      end else begin
        if ({rgb_last, rgb_data} !== expected[0]) begin
          fail($sformatf("output word %0d is %b %h, expected %b %h", words_received,
                         rgb_last, rgb_data, expected[0][64], expected[0][63:0]));
        end
        void'(expected.pop_front());
      end
      words_received++;
      if (rgb_last) begin
        frames_received++;
      end
    end
    rgb_ready <= #DRIVE $urandom_range(99) < rgb_ready_percent;
  end

  // The framing model restarts with the core reset
  always @(posedge clk) begin
    if (!dut.core_reset_n) begin
      model_reset();
    end
  end

  // No handshake completes while the logic behind its port is in reset
  always @(posedge clk) begin
    if (reset_acted && !dut.core_reset_n && (raw_ready || rgb_valid)) begin
      fail("raw_ready or rgb_valid high in core reset");
    end
  end

  always @(posedge reg_clk) begin
    if (reset_acted && !dut.register_reset_n && reg_ack) begin
      fail("reg_ack high in register reset");
    end
  end

  // Control pins of every partition
  logic [PARTITIONS-1:0] partition_rst_n;
  logic [PARTITIONS-1:0] partition_weight_valid;
  logic [PARTITIONS-1:0] partition_tile_valid;
  logic [PARTITIONS-1:0] partition_command_valid;
  logic [PARTITIONS-1:0] partition_chain_valid;

  assign partition_rst_n = {dut.u_partition_7.rst_n, dut.u_partition_6.rst_n, dut.u_partition_5.rst_n, dut.u_partition_4.rst_n,
                            dut.u_partition_3.rst_n, dut.u_partition_2.rst_n, dut.u_partition_1.rst_n, dut.u_partition_0.rst_n};
  assign partition_weight_valid = {dut.u_partition_7.weight_valid, dut.u_partition_6.weight_valid, dut.u_partition_5.weight_valid,
                                   dut.u_partition_4.weight_valid, dut.u_partition_3.weight_valid, dut.u_partition_2.weight_valid,
                                   dut.u_partition_1.weight_valid, dut.u_partition_0.weight_valid};
  assign partition_tile_valid = {dut.u_partition_7.tile_valid, dut.u_partition_6.tile_valid, dut.u_partition_5.tile_valid,
                                 dut.u_partition_4.tile_valid, dut.u_partition_3.tile_valid, dut.u_partition_2.tile_valid,
                                 dut.u_partition_1.tile_valid, dut.u_partition_0.tile_valid};
  assign partition_command_valid = {dut.u_partition_7.command_valid, dut.u_partition_6.command_valid, dut.u_partition_5.command_valid,
                                    dut.u_partition_4.command_valid, dut.u_partition_3.command_valid, dut.u_partition_2.command_valid,
                                    dut.u_partition_1.command_valid, dut.u_partition_0.command_valid};
  assign partition_chain_valid = {dut.u_partition_7.chain_out_valid, dut.u_partition_6.chain_out_valid, dut.u_partition_5.chain_out_valid,
                                  dut.u_partition_4.chain_out_valid, dut.u_partition_3.chain_out_valid, dut.u_partition_2.chain_out_valid,
                                  dut.u_partition_1.chain_out_valid, dut.u_partition_0.chain_out_valid};

  // No control output is unknown once the first resets have acted

  always @(posedge clk) begin
    if (reset_acted) begin
      if ($isunknown({raw_ready, rgb_valid, rgb_last, scan_out})) begin
        fail("unknown control output of the core domain");
      end
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if ($isunknown({partition_rst_n[partition], partition_weight_valid[partition], partition_tile_valid[partition],
                        partition_command_valid[partition], partition_chain_valid[partition]})) begin
          fail($sformatf("unknown control pin at partition %0d", partition));
        end
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reset_acted && $isunknown(reg_ack)) begin
      fail("unknown reg_ack");
    end
  end


  // Weight broadcast: the same beat at all eight partitions in the same
  // cycle, three edges after the bank sampled its address, in program order
  // and with the gaps of the partition pins
  typedef enum int {GAP_ANY, GAP_BEAT, GAP_START, GAP_END} gap_t;

  typedef struct {
    logic [1:0]   kind;
    logic [127:0] data;
    gap_t         gap;
  } beat_t;

  beat_t broadcast [$];
  int    bank_sample_cycles [$];
  int    last_beat_cycle = 0;
  int    beats_checked = 0;
  int    end_gap_shortest = 1 << 30;
  int    end_gap_longest = 0;

  function automatic logic [127:0] beat_data(input int beat);
    logic [255:0] word = bank_image[beat / 2];
    return beat % 2 == 1 ? word[255:128] : word[127:0];
  endfunction

  task automatic expect_program();
    broadcast = {};
    for (int layer = 0; layer < MAX_LAYERS; layer++) begin
      automatic logic [255:0] word = bank_image[DESCRIPTOR_BASE + layer];
      automatic layer_descriptor_t descriptor = layer_descriptor_t'(word[127:0]);
      automatic sequence_fields_t fields = sequence_fields_t'(word[255:128]);
      automatic int groups = descriptor.out_groups == 0 ? 1 : descriptor.out_groups;
      automatic int taps = descriptor.kernel3 ? 9 : 1;
      automatic int pairs = (descriptor.source_channels + descriptor.skip_channels) / 2;
      automatic int positions = descriptor.window_size * descriptor.window_size;
      automatic int position_groups = (positions + LANE_COLUMNS - 1) / LANE_COLUMNS;
      automatic int stream = groups * taps * (pairs == 0 ? 1 : pairs);
      if (position_groups == 0) begin
        position_groups = 1;
      end
      broadcast.push_back('{KIND_DESCRIPTOR, word[127:0], layer == 0 ? GAP_ANY : GAP_END});
      for (int scale = 0; scale < groups; scale++) begin
        broadcast.push_back('{KIND_SCALE, beat_data(fields.scale_beat + scale), GAP_BEAT});
      end
      for (int group = 0; group < position_groups; group++) begin
        for (int beat = 0; beat < stream; beat++) begin
          broadcast.push_back('{KIND_WEIGHT, beat_data(fields.weight_beat + beat),
                                (group == 0 && beat == 0) ? GAP_START : GAP_BEAT});
        end
      end
      if (fields.last_layer) begin
        break;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!reset_acted || dut.u_partition_0.rst_n !== 1'b1) begin
      bank_sample_cycles = {};
    end else if (dut.u_sequencer.bus_pending) begin
      bank_sample_cycles.push_back(cycle);
    end
  end

  always @(posedge clk) begin
    if (reset_acted) begin
      for (int partition = 1; partition < PARTITIONS; partition++) begin
        if (partition_weight_valid[partition] !== partition_weight_valid[0]) begin
          fail("weight_valid differs between partitions");
        end
        if (partition_rst_n[partition] !== partition_rst_n[0]) begin
          fail("partition resets differ");
        end
      end
      if (dut.u_partition_0.weight_valid === 1'b1
          && ({dut.u_partition_0.weight_kind, dut.u_partition_0.weight_data} !== {dut.u_partition_3.weight_kind, dut.u_partition_3.weight_data}
           || {dut.u_partition_0.weight_kind, dut.u_partition_0.weight_data} !== {dut.u_partition_5.weight_kind, dut.u_partition_5.weight_data}
           || {dut.u_partition_0.weight_kind, dut.u_partition_0.weight_data} !== {dut.u_partition_7.weight_kind, dut.u_partition_7.weight_data})) begin
        fail("weight beat differs between partitions");
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_acted || dut.u_partition_0.rst_n !== 1'b1) begin
      broadcast = {};
    end else if (dut.u_partition_0.command_valid === 1'b1
        && (dut.u_partition_0.command_code == CMD_BATCH_START_0 || dut.u_partition_0.command_code == CMD_BATCH_START_1)) begin
      if (broadcast.size() != 0) begin
        fail($sformatf("batch start with %0d beats of the last batch not seen", broadcast.size()));
      end
      expect_program();
    end
    if (reset_acted && dut.u_partition_0.weight_valid === 1'b1 && dut.u_partition_0.rst_n === 1'b1) begin
      automatic int distance = cycle - last_beat_cycle;
      if (bank_sample_cycles.size() == 0 || cycle - bank_sample_cycles[0] != SPINE_STAGES + 1) begin
        fail("weight beat at the partition pins not three edges after its bank read");
      end
      if (bank_sample_cycles.size() != 0) begin
        void'(bank_sample_cycles.pop_front());
      end
      if (broadcast.size() == 0) begin
        fail("weight beat outside a batch");
      end else begin
        if (dut.u_partition_0.weight_kind !== broadcast[0].kind || dut.u_partition_0.weight_data !== broadcast[0].data) begin
          fail($sformatf("weight beat %0d: kind %0d data %h, expected kind %0d data %h", beats_checked,
                         dut.u_partition_0.weight_kind, dut.u_partition_0.weight_data, broadcast[0].kind, broadcast[0].data));
        end
        case (broadcast[0].gap)
          GAP_BEAT: begin
            if (distance != 2) begin
              fail($sformatf("beat spacing %0d", distance));
            end
          end
          GAP_START: begin
            if (distance != START_GAP + 2) begin
              fail($sformatf("start gap spacing %0d", distance));
            end
          end
          GAP_END: begin
            if (distance < END_GAP + 2) begin
              fail($sformatf("end gap spacing %0d", distance));
            end
            end_gap_shortest = distance < end_gap_shortest ? distance : end_gap_shortest;
            end_gap_longest = distance > end_gap_longest ? distance : end_gap_longest;
          end
          default: begin
          end
        endcase
        void'(broadcast.pop_front());
      end
      beats_checked++;
      last_beat_cycle = cycle;
    end
  end

  // Row chain: every word of partition 6 reaches the merge input register
  // four edges after it left, and the port register one edge later when the
  // FIFO is empty
  int          east_cycles [$];
  logic [63:0] east_words [$];
  int          chain_words_checked = 0;
  int          five_edge_words = 0;
  int          five_edge_pending [$];
  logic [63:0] five_edge_data [$];

  always @(posedge clk) begin
    if (!reset_acted || !dut.core_reset_n) begin
      east_cycles = {};
      east_words = {};
      five_edge_pending = {};
      five_edge_data = {};
    end else begin
      if (dut.u_partition_6.chain_out_valid === 1'b1) begin
        east_cycles.push_back(cycle);
        east_words.push_back(dut.u_partition_6.chain_out_data);
      end
      if (east_cycles.size() != 0 && east_cycles[0] + 4 == cycle) begin
        if (!dut.u_merge.north_input_valid || dut.u_merge.north_input_data !== east_words[0]) begin
          fail("word of partition 6 not at the merge input four edges later");
        end
        five_edge_pending.push_back(cycle + 1);
        five_edge_data.push_back(east_words[0]);
        void'(east_cycles.pop_front());
        void'(east_words.pop_front());
        chain_words_checked++;
      end
      if (five_edge_pending.size() != 0 && five_edge_pending[0] == cycle) begin
        if (dut.merge_valid && rgb_data === five_edge_data[0]) begin
          five_edge_words++;
        end
        void'(five_edge_pending.pop_front());
        void'(five_edge_data.pop_front());
      end
    end
  end

  // Batch lengths, from busy
  int busy_start = 0;
  int batch_shortest = 1 << 30;
  int batch_longest = 0;
  bit busy_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_acted || !dut.core_reset_n) begin
      busy_seen = 1'b0;
    end else if (dut.u_sequencer.busy && !busy_seen) begin
      busy_seen = 1'b1;
      busy_start = cycle;
    end else if (!dut.u_sequencer.busy && busy_seen) begin
      busy_seen = 1'b0;
      batch_shortest = cycle - busy_start < batch_shortest ? cycle - busy_start : batch_shortest;
      batch_longest = cycle - busy_start > batch_longest ? cycle - busy_start : batch_longest;
    end
  end

  // Register port host
  int access_cycles;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    automatic int start;
    @(posedge reg_clk);
    #DRIVE;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    start = 0;
    do begin
      @(posedge reg_clk);
      start++;
    end while (!reg_ack);
    access_cycles = start;
    #DRIVE;
    read_data = reg_rdata;
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
    end while (reg_ack);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic write_staging(input logic [255:0] word);
    for (int slice = 0; slice < 8; slice++) begin
      reg_write_word(REG_BANK_DATA + 8'(slice), word[32 * slice +: 32]);
    end
  endtask

  task automatic read_staging(output logic [255:0] word);
    for (int slice = 0; slice < 8; slice++) begin
      logic [31:0] data;
      reg_read_word(REG_BANK_DATA + 8'(slice), data);
      word[32 * slice +: 32] = data;
    end
  endtask

  task automatic bank_write(input int address, input logic [255:0] word);
    write_staging(word);
    reg_write_word(REG_BANK_WRITE, 32'(address));
  endtask

  task automatic bank_read(input int address, output logic [255:0] word);
    reg_write_word(REG_BANK_READ, 32'(address));
    read_staging(word);
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== value) begin
      fail($sformatf("%s reads %h, expected %h", what, data, value));
    end
  endtask

  task automatic set_run(input bit value);
    reg_write_word(REG_CONTROL, {31'd0, value});
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read_word(REG_STATUS, status);
  endtask

  task automatic wait_idle(input int limit);
    automatic int waited = 0;
    while ((raw_queue.size() != 0 || expected.size() != 0 || dut.u_sequencer.busy) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("timeout with %0d beats unsent, %0d words outstanding", raw_queue.size(), expected.size()));
    end
    repeat (20) @(posedge clk);
  endtask

  // Case loading
  task automatic load_case();
    int file;
    logic [67:0] line;
    int count;
    $readmemh({case_dir, "/bank.hex"}, bank_image);
    file = $fopen({case_dir, "/raw.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/raw.hex", case_dir);
    end
    while ($fscanf(file, "%h", line) == 1 && !line[67]) begin
      case_beats.push_back(line[65:0]);
    end
    $fclose(file);
    scan_case_tiles();
    file = $fopen({case_dir, "/rgb.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/rgb.hex", case_dir);
    end
    count = 0;
    while ($fscanf(file, "%h", line) == 1 && !line[67]) begin
      case_words.push_back(line[64:0]);
      tile_rgb[count / TILE_WORDS][count % TILE_WORDS] = line[63:0];
      count++;
    end
    $fclose(file);
    if (count != tile_total * TILE_WORDS) begin
      $fatal(1, "case has %0d complete tiles in and %0d words out", tile_total, count);
    end
    $display("case %s: %0d tiles", case_dir, tile_total);
  endtask

  // The complete tiles of the case stream, found by framing it as the
  // engine does, pair up in order with the output tiles
  task automatic scan_case_tiles();
    automatic bit hunting = 1'b1;
    automatic bit frame_start = 1'b0;
    automatic int beat = 0;
    automatic int start = 0;
    tile_total = 0;
    foreach (case_beats[i]) begin
      automatic bit first = case_beats[i][65];
      automatic bit last = case_beats[i][64];
      if (hunting && !first) begin
        continue;
      end
      if (hunting) begin
        hunting = 1'b0;
        frame_start = 1'b1;
      end
      if (first && !frame_start) begin
        beat = 0;
        frame_start = 1'b1;
      end
      if (last && beat != TILE_BEATS - 1) begin
        beat = 0;
        hunting = 1'b1;
        frame_start = 1'b0;
        continue;
      end
      if (beat == 0) begin
        start = i;
      end
      beat++;
      frame_start = 1'b0;
      if (beat == TILE_BEATS) begin
        for (int j = 0; j < TILE_BEATS; j++) begin
          tile_raw[tile_total][j] = case_beats[start + j][63:0];
        end
        tile_total++;
        beat = 0;
        frame_start = last;
      end
    end
  endtask

  // Banks are loaded through the model's array, except the program words,
  // which go through the register port
  task automatic backdoor_banks();
    for (int row = 0; row < 256; row++) begin
      dut.u_weight_bank_0.u_macro.memory[row] = bank_image[row];
      dut.u_weight_bank_1.u_macro.memory[row] = bank_image[256 + row];
      dut.u_weight_bank_2.u_macro.memory[row] = bank_image[512 + row];
      dut.u_weight_bank_3.u_macro.memory[row] = row < 240 ? bank_image[768 + row] : 256'd0;
    end
  endtask

  // Tests
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #100;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #100;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  task automatic register_reset(input int cycles);
    @(posedge reg_clk);
    #100;
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #100;
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
  endtask

  task automatic test_registers();
    logic [255:0] word;
    logic [255:0] back;
    logic [31:0]  data;
    check_read(REG_IDENT, IDENT_VALUE, "IDENT");
    $display("register-domain read took %0d reg_clk cycles", access_cycles);
    check_read(REG_CONTROL, 32'd0, "CONTROL after reset");
    $display("core-domain read took %0d reg_clk cycles", access_cycles);
    check_read(REG_STATUS, 32'd0, "STATUS after reset");
    check_read(REG_ERROR_CLEAR, 32'd0, "ERROR_CLEAR");
    check_read(REG_BANK_WRITE, 32'd0, "BANK_WRITE");
    check_read(REG_BANK_READ, 32'd0, "BANK_READ");
    check_read(8'h06, 32'd0, "index 0x06");
    check_read(8'h47, 32'd0, "index 0x47");
    reg_write_word(8'h10, 32'hFFFF_FFFF);
    reg_write_word(REG_IDENT, 32'h1234_5678);
    check_read(REG_IDENT, IDENT_VALUE, "IDENT after a write");
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    check_read(REG_STATUS, 32'd0, "STATUS after a write");
    reg_write_word(REG_CONTROL, 32'hFFFF_FFFE);
    check_read(REG_CONTROL, 32'd0, "CONTROL with bit 0 clear");

    // Staging word
    word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    write_staging(word);
    read_staging(back);
    if (back !== word) begin
      fail("staging word read back");
    end

    // Program words through the port, then a read back of each
    for (int address = DESCRIPTOR_BASE; address < BANK_WORDS; address++) begin
      bank_write(address, bank_image[address]);
    end
    $display("bank write took %0d reg_clk cycles", access_cycles);
    for (int address = DESCRIPTOR_BASE; address < BANK_WORDS; address += 3) begin
      bank_read(address, back);
      if (back !== bank_image[address]) begin
        fail($sformatf("bank word %0d read back", address));
      end
    end
    bank_read(17, back);
    if (back !== bank_image[17]) begin
      fail("bank word 17 read back");
    end
  endtask

  // Tiles offered before the run bit is set must wait
  task automatic test_run_gate();
    int tiles [$];
    logic [31:0] status;
    tiles = {0, 1, 2};
    push_frame(tiles);
    repeat (3000) @(posedge clk);
    read_status(status);
    if (status[0] || words_received != 0) begin
      fail("a batch ran without the run bit");
    end
    set_run(1'b1);
    check_read(REG_CONTROL, 32'd1, "CONTROL run");
    wait_idle(4_000_000);
    read_status(status);
    $display("STATUS after the first frame: %h", status);
    if (status[31:16] != 16'(batches_expected) || status[1:0] != 2'b00 || !status[2]) begin
      fail($sformatf("STATUS %h after %0d batches", status, batches_expected));
    end
  endtask

  // The case's own stream, word for word against its output
  task automatic test_case_stream();
    int first_word = words_received;
    wait_idle(40_000_000);
    model_expect = 1'b0;
    foreach (case_words[i]) begin
      expected.push_back(case_words[i]);
    end
    foreach (case_beats[i]) begin
      push_beat(case_beats[i][65], case_beats[i][64], case_beats[i][63:0], i);
    end
    wait_idle(40_000_000);
    model_expect = 1'b1;
    if (words_received - first_word != case_words.size()) begin
      fail($sformatf("case stream gave %0d words, expected %0d", words_received - first_word, case_words.size()));
    end
  endtask

  // Broken frames
  task automatic test_framing();
    int tiles [$];
    push_junk(300);
    tiles = {3 % tile_total};
    push_frame(tiles);
    // raw_last inside tile 2 of a frame
    tiles = {0, 1 % tile_total};
    push_frame_open(tiles);
    push_partial(2 % tile_total, 100, 1'b0, 1'b1);
    push_junk(40);
    // raw_first inside tile 1 of a frame, and at a tile boundary
    push_partial(4 % tile_total, 256, 1'b1, 1'b0);
    push_partial(5 % tile_total, 77, 1'b0, 1'b0);
    tiles = {6 % tile_total, 7 % tile_total};
    push_frame(tiles);
    push_partial(0, 256, 1'b1, 1'b0);
    tiles = {1 % tile_total};
    push_frame(tiles);
    // a cut that leaves no complete tile
    push_partial(2 % tile_total, 30, 1'b1, 1'b1);
    // a frame of ten, then one of nine ending in a cut after eight
    tiles = {};
    for (int i = 0; i < 10; i++) begin
      tiles.push_back(i % tile_total);
    end
    push_frame(tiles);
    tiles = {};
    for (int i = 0; i < 8; i++) begin
      tiles.push_back((i + 3) % tile_total);
    end
    push_frame_open(tiles);
    push_partial(1 % tile_total, 201, 1'b1, 1'b1);
    tiles = {5 % tile_total};
    push_frame(tiles);
    wait_idle(40_000_000);
  endtask

  task automatic push_frame_open(input int tiles [$]);
    foreach (tiles[i]) begin
      for (int beat = 0; beat < TILE_BEATS; beat++) begin
        push_beat(i == 0 && beat == 0, 1'b0, tile_raw[tiles[i]][beat], tiles[i] * 256 + beat);
      end
    end
  endtask

  // Bank accesses while busy are refused and set the error bit. The access
  // starts as soon as busy is seen, so that short programs are caught too.
  task automatic wait_busy();
    do begin
      @(posedge clk);
    end while (!dut.u_sequencer.busy);
  endtask

  task automatic test_busy_refusal();
    int tiles [$];
    logic [31:0]  status;
    logic [255:0] word;
    logic [255:0] back;
    word = {8{32'hA5A5_0F0F}};
    write_staging(word);
    tiles = {0, 1 % tile_total};
    push_frame(tiles);
    wait_busy();
    reg_write_word(REG_BANK_WRITE, 32'd960);
    read_status(status);
    if (!status[1]) begin
      fail($sformatf("STATUS %h after a bank write while busy", status));
    end
    wait_idle(40_000_000);
    tiles = {2 % tile_total};
    push_frame(tiles);
    wait_busy();
    reg_write_word(REG_BANK_READ, 32'd961);
    read_staging(back);
    if (back !== word) begin
      fail("staging word changed by a refused bank read");
    end
    reg_write_word(REG_ERROR_CLEAR, 32'd0);
    read_status(status);
    if (!status[1]) begin
      fail("error cleared by a write of 0");
    end
    reg_write_word(REG_ERROR_CLEAR, 32'd1);
    read_status(status);
    if (status[1]) begin
      fail("error not cleared");
    end
    wait_idle(40_000_000);
    bank_read(960, back);
    if (back !== bank_image[960]) begin
      fail("bank word changed by a refused write");
    end
  endtask

  // A full batch with the sink always ready, so that words of partition 6
  // find the north FIFO empty
  task automatic test_chain_latency();
    int tiles [$];
    int before_test = five_edge_words;
    rgb_ready_percent = 100;
    raw_valid_percent = 100;
    for (int i = 0; i < PARTITIONS; i++) begin
      tiles.push_back(i % tile_total);
    end
    push_frame(tiles);
    wait_idle(40_000_000);
    if (five_edge_words == before_test) begin
      fail("no word took the five-edge path from partition 6 to the port");
    end
  endtask

  // Core reset in the middle of a tile load and of an output drain
  task automatic test_core_reset();
    int tiles [$];
    logic [31:0] status;
    tiles = {0, 1, 2};
    push_frame(tiles);
    do begin
      @(posedge clk);
    end while (!(raw_valid && raw_ready && raw_tags.size() != 0 && raw_tags[0] == 1 * 256 + 100));
    core_reset(16);
    read_status(status);
    if (status !== 32'd0) begin
      fail($sformatf("STATUS %h after a core reset", status));
    end
    set_run(1'b1);
    wait_idle(40_000_000);

    tiles = {4 % tile_total, 5 % tile_total, 6 % tile_total};
    push_frame(tiles);
    do begin
      @(posedge clk);
    end while (!(words_received > 0 && rgb_valid && rgb_ready && expected.size() == 300));
    core_reset(16);
    set_run(1'b1);
    tiles = {7 % tile_total, 0};
    push_frame(tiles);
    wait_idle(40_000_000);
  endtask

  // A register reset in each cycle of a bank write crossing, then the access
  // is restarted with the staging word as it was
  task automatic test_register_reset();
    logic [255:0] word;
    logic [255:0] back;
    for (int delay = 0; delay < 10; delay++) begin
      word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      write_staging(word);
      @(posedge reg_clk);
      #DRIVE;
      reg_write = 1'b1;
      reg_addr = REG_BANK_WRITE;
      reg_wdata = 32'd970;
      reg_req = 1'b1;
      repeat (delay) @(posedge reg_clk);
      fork
        register_reset(4);
        begin
          repeat (2) @(posedge reg_clk);
          #DRIVE;
          reg_req = 1'b0;
        end
      join
      reg_write_word(REG_BANK_WRITE, 32'd970);
      bank_read(970, back);
      if (back !== word) begin
        fail($sformatf("bank word after a register reset at cycle %0d of a crossing", delay));
      end
    end
  endtask

  // A core reset in each cycle of a crossing: a bank write lands, and a
  // STATUS read returns the value before or after the reset
  task automatic test_core_reset_crossing();
    logic [255:0] word;
    logic [255:0] back;
    logic [31:0]  previous;
    logic [31:0]  data;
    for (int delay = 0; delay < 12; delay++) begin
      word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      write_staging(word);
      fork
        reg_write_word(REG_BANK_WRITE, 32'd980);
        begin
          @(posedge reg_clk);
          repeat (delay) @(posedge clk);
          core_reset(16);
        end
      join
      bank_read(980, back);
      if (back !== word) begin
        fail($sformatf("bank word after a core reset at cycle %0d of a crossing", delay));
      end
      set_run(1'b1);
      read_status(previous);
      fork
        reg_read_word(REG_STATUS, data);
        begin
          @(posedge reg_clk);
          repeat (delay) @(posedge clk);
          core_reset(16);
        end
      join
      if (data !== 32'd0 && data !== previous) begin
        fail($sformatf("STATUS %h read across a core reset, before it was %h", data, previous));
      end
    end
    set_run(1'b1);
  endtask

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    raw_valid = 1'b0;
    raw_first = 1'b0;
    raw_last = 1'b0;
    raw_data = 64'd0;
    rgb_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 11'd0;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "give the test case folder with +case=DIR");
    end
    load_case();
    backdoor_banks();

    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reset_acted = 1'b1;
    repeat (10) @(posedge reg_clk);

    $display("-- registers");
    test_registers();
    $display("-- run bit");
    test_run_gate();
    $display("-- case stream");
    raw_valid_percent = 90;
    rgb_ready_percent = 100;
    test_case_stream();
    $display("-- framing, random back pressure");
    raw_valid_percent = 60;
    rgb_ready_percent = 40;
    test_framing();
    $display("-- chain latency");
    test_chain_latency();
    raw_valid_percent = 60;
    rgb_ready_percent = 40;
    $display("-- bank access while busy");
    test_busy_refusal();
    $display("-- core reset in traffic");
    test_core_reset();
    $display("-- register reset in a crossing");
    test_register_reset();
    $display("-- core reset in a crossing");
    test_core_reset_crossing();
    rgb_ready_percent = 100;
    wait_idle(40_000_000);

    $display("weight beats checked %0d, end gaps %0d to %0d cycles between beats", beats_checked, end_gap_shortest, end_gap_longest);
    $display("chain words checked %0d, of which %0d reached the port five edges after leaving partition 6",
             chain_words_checked, five_edge_words);
    $display("output words %0d, frames %0d, batches %0d", words_received, frames_received, batches_expected);
    $display("busy for %0d to %0d cycles a batch", batch_shortest, batch_longest);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAILED with %0d errors", errors);
    end
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

  initial begin
    longint limit = 64'd900_000_000_000;
    #(limit);
    $display("FAIL: simulation time limit");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
