`timescale 1ns/1ps

// Internal names used by the latency testbench. They are the only names it
// takes from inside the design, and each can be set before this file.
`ifndef DMS_BANK
`define DMS_BANK(n) dut.u_weight_bank_``n
`endif
`ifndef DMS_PARTITION
`define DMS_PARTITION(k) dut.u_partition_``k
`endif
`ifndef DMS_LANE_WEIGHT
`define DMS_LANE_WEIGHT(k) dut.u_partition_``k.u_lane_array.lane_weight
`endif

// Latency testbench: weight broadcast from the banks to the lane weight
// registers, and the result chain from the easternmost partitions to rgb_data
module dms_latency_tb;
  import dms_tb_pkg::*;

  localparam int BROADCAST_LIMIT = 6;
  localparam int CHAIN_LIMIT = 7;
  localparam int READ_HISTORY = 32;
  localparam int CHAIN_HISTORY = 64;

  string case_name = "stock_workload";
  string case_root = "tests/cases";
  real period_ns = 0.889;

  // Clocks and resets, driven and sampled as in the main testbench
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_sample = 1'b0;
  logic reg_sample = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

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
  logic [10:0] scan_out;
  logic        core_judge;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(11'd0),
    .scan_out(scan_out)
  );

  dms_tb_source u_source (
    .clk(clk),
    .sample(core_sample),
    .raw_ready(raw_ready),
    .raw_valid(raw_valid),
    .raw_data(raw_data),
    .raw_first(raw_first),
    .raw_last(raw_last)
  );

  dms_tb_sink u_sink (
    .clk(clk),
    .sample(core_sample),
    .judge(core_judge),
    .rgb_valid(rgb_valid),
    .rgb_data(rgb_data),
    .rgb_last(rgb_last),
    .rgb_ready(rgb_ready)
  );

  dms_tb_host u_host (
    .reg_clk(reg_clk),
    .sample(reg_sample),
    .reg_rst_n(reg_rst_n),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata)
  );

  dms_tb_monitor u_monitor (
    .core_sample(core_sample),
    .rst_n(rst_n),
    .reg_sample(reg_sample),
    .reg_rst_n(reg_rst_n),
    .raw_valid(raw_valid),
    .raw_ready(raw_ready),
    .rgb_valid(rgb_valid),
    .rgb_ready(rgb_ready),
    .rgb_data(rgb_data),
    .rgb_last(rgb_last),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_judge(core_judge)
  );

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps - 10) / 1000.0);
      core_sample = 1'b1;
      #0.010;
      core_sample = 1'b0;
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #1.203;
    forever begin
      reg_sample = 1'b1;
      #0.010;
      reg_sample = 1'b0;
      reg_clk = 1'b1;
      #2.5;
      reg_clk = 1'b0;
      #2.490;
    end
  end

  initial begin
    #3000000.0;
    bench_fail("watchdog: the latency run is still going after 3 ms");
  end

  // Probes
  logic [3:0] bank_read;
  logic [7:0] bank_address [4];
  logic [255:0] bank_data [4];
  logic [127:0] lane_weight [8];
  logic chain_valid [2];

  assign bank_read[0] = `DMS_BANK(0).enable && !`DMS_BANK(0).write;
  assign bank_read[1] = `DMS_BANK(1).enable && !`DMS_BANK(1).write;
  assign bank_read[2] = `DMS_BANK(2).enable && !`DMS_BANK(2).write;
  assign bank_read[3] = `DMS_BANK(3).enable && !`DMS_BANK(3).write;
  assign bank_address[0] = `DMS_BANK(0).address;
  assign bank_address[1] = `DMS_BANK(1).address;
  assign bank_address[2] = `DMS_BANK(2).address;
  assign bank_address[3] = `DMS_BANK(3).address;
  assign bank_data[0] = `DMS_BANK(0).read_data;
  assign bank_data[1] = `DMS_BANK(1).read_data;
  assign bank_data[2] = `DMS_BANK(2).read_data;
  assign bank_data[3] = `DMS_BANK(3).read_data;
  assign lane_weight[0] = `DMS_LANE_WEIGHT(0);
  assign lane_weight[1] = `DMS_LANE_WEIGHT(1);
  assign lane_weight[2] = `DMS_LANE_WEIGHT(2);
  assign lane_weight[3] = `DMS_LANE_WEIGHT(3);
  assign lane_weight[4] = `DMS_LANE_WEIGHT(4);
  assign lane_weight[5] = `DMS_LANE_WEIGHT(5);
  assign lane_weight[6] = `DMS_LANE_WEIGHT(6);
  assign lane_weight[7] = `DMS_LANE_WEIGHT(7);
  assign chain_valid[0] = `DMS_PARTITION(6).chain_out_valid;
  assign chain_valid[1] = `DMS_PARTITION(7).chain_out_valid;

  // Bank reads, by the edge at which the bank samples its address
  longint edge_count = 0;
  longint read_edge [READ_HISTORY];
  logic [255:0] read_word [READ_HISTORY];
  bit read_pending [READ_HISTORY];
  int read_bank [READ_HISTORY];
  logic [7:0] read_loaded [READ_HISTORY];
  longint read_load_edge [READ_HISTORY];
  bit read_high [READ_HISTORY];
  bit read_low_weight [READ_HISTORY];
  bit read_high_weight [READ_HISTORY];
  int read_next = 0;

  // Weight beats of the program, from its descriptors
  bit weight_beat [2 * BANK_WORDS];

  // Each partition loads the beats in the order in which they were read, so
  // a load is matched with the oldest read after the one its last load had.
  // A word read twice, once for each half, would otherwise match twice.
  logic [127:0] previous_lane [8];
  longint partition_edge [8] = '{default: 0};
  int broadcast_max = 0;
  longint beats_checked = 0;
  longint low_halves = 0;
  longint high_halves = 0;

  // Result chain, by the edge that loads the easternmost chain registers
  longint chain_edge [2][CHAIN_HISTORY];
  int chain_write [2] = '{0, 0};
  int chain_read [2] = '{0, 0};
  int chain_max = 0;
  int chain_min = 1000000;
  longint words_checked = 0;
  int port_beats = 0;
  bit port_free = 1;

  // Every layer up to the one with the last-layer bit owns G * T * C / 2
  // beats from its first weight beat
  function automatic void mark_weight_beats();
    logic [255:0] descriptor;
    int beats;
    int first;
    for (int b = 0; b < 2 * BANK_WORDS; b++) begin
      weight_beat[b] = 0;
    end
    for (int layer = 0; layer < 16; layer++) begin
      descriptor = u_host.bank[DESCRIPTOR_BASE + layer];
      beats = int'(descriptor[22:20]) * (descriptor[23] ? 9 : 1) * (int'(descriptor[8:3]) + int'(descriptor[15:11])) / 2;
      first = int'(descriptor[138:128]);
      for (int b = first; b < first + beats && b < 2 * BANK_WORDS; b++) begin
        weight_beat[b] = 1;
      end
      if (descriptor[150]) begin
        break;
      end
    end
  endfunction

  function automatic void retire(input int slot);
    int loaded;
    loaded = 0;
    for (int k = 0; k < 8; k++) begin
      loaded += int'(read_loaded[slot][k]);
    end
    if (loaded == 0) begin
      return;
    end
    if (read_loaded[slot] != 8'hFF) begin
      bench_fail($sformatf("bank read at edge %0d reached only partitions %08b", read_edge[slot], read_loaded[slot]));
    end
    beats_checked++;
    if (read_high[slot]) begin
      high_halves++;
    end else begin
      low_halves++;
    end
  endfunction

  always @(posedge core_sample) begin
    edge_count++;

    // Read data of the reads at the previous edge
    for (int i = 0; i < READ_HISTORY; i++) begin
      if (read_pending[i] && read_edge[i] == edge_count - 1) begin
        read_word[i] = bank_data[read_bank[i]];
        read_pending[i] = 0;
      end
    end

    // Loads of the lane weight registers at the previous edge
    for (int k = 0; k < 8; k++) begin
      if (lane_weight[k] !== previous_lane[k] && !$isunknown(lane_weight[k]) && lane_weight[k] != '0) begin
        int best;
        best = -1;
        for (int i = 0; i < READ_HISTORY; i++) begin
          if (!read_pending[i] && read_edge[i] < edge_count - 1 && read_edge[i] >= edge_count - 17
              && read_edge[i] > partition_edge[k]
              && ((read_low_weight[i] && read_word[i][127:0] === lane_weight[k])
                  || (read_high_weight[i] && read_word[i][255:128] === lane_weight[k]))) begin
            if (best < 0 || read_edge[i] < read_edge[best]) begin
              best = i;
            end
          end
        end
        if (best >= 0) begin
          int latency;
          latency = int'(edge_count - 1 - read_edge[best]);
          if (latency > BROADCAST_LIMIT) begin
            bench_fail($sformatf("weight beat read at edge %0d reached partition %0d after %0d edges",
                                 read_edge[best], k, latency));
          end
          if (read_loaded[best] != 0 && read_load_edge[best] != edge_count - 1) begin
            bench_fail($sformatf("weight beat read at edge %0d reached partition %0d at edge %0d, another at edge %0d",
                                 read_edge[best], k, edge_count - 1, read_load_edge[best]));
          end
          read_loaded[best][k] = 1'b1;
          partition_edge[k] = read_edge[best];
          read_load_edge[best] = edge_count - 1;
          read_high[best] = !(read_low_weight[best] && read_word[best][127:0] === lane_weight[k]);
          if (latency > broadcast_max) begin
            broadcast_max = latency;
          end
        end
      end
      previous_lane[k] = lane_weight[k];
    end

    // Reads at the coming edge, replacing the oldest entries
    for (int n = 0; n < 4; n++) begin
      if (bank_read[n] === 1'b1) begin
        if (read_edge[read_next] != 0) begin
          retire(read_next);
        end
        read_edge[read_next] = edge_count;
        read_bank[read_next] = n;
        read_low_weight[read_next] = weight_beat[2 * (256 * n + int'(bank_address[n]))];
        read_high_weight[read_next] = weight_beat[2 * (256 * n + int'(bank_address[n])) + 1];
        read_pending[read_next] = 1;
        read_loaded[read_next] = 8'h00;
        read_high[read_next] = 0;
        read_next = (read_next + 1) % READ_HISTORY;
      end
    end

    // Chain words loaded at the previous edge
    for (int row = 0; row < 2; row++) begin
      if (chain_valid[row] === 1'b1) begin
        chain_edge[row][chain_write[row] % CHAIN_HISTORY] = edge_count - 1;
        chain_write[row]++;
      end
    end

    // A beat first shown on the port was loaded at the previous edge. Tile t of
    // a batch of eight came from partition t, so tiles 6 and 7 took the
    // longest chains.
    if (rgb_valid === 1'b1 && port_free) begin
      int partition;
      int row;
      partition = (port_beats / TILE_OUTPUT_BEATS) % BATCH_TILES;
      if (partition >= 6) begin
        int latency;
        row = partition - 6;
        if (chain_read[row] >= chain_write[row]) begin
          bench_fail($sformatf("output beat %0d of partition %0d left before its chain word", port_beats, partition));
        end
        latency = int'(edge_count - 1 - chain_edge[row][chain_read[row] % CHAIN_HISTORY]);
        chain_read[row]++;
        words_checked++;
        if (latency > chain_max) begin
          chain_max = latency;
        end
        if (latency < chain_min) begin
          chain_min = latency;
        end
      end
      port_beats++;
    end
    port_free = !(rgb_valid === 1'b1) || rgb_ready === 1'b1;
  end

  initial begin
    for (int i = 0; i < READ_HISTORY; i++) begin
      read_edge[i] = 0;
      read_pending[i] = 0;
      read_loaded[i] = 8'h00;
    end
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));

    fork
      begin
        repeat (20) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (5) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge clk);

    u_source.load({case_root, "/", case_name});
    u_sink.load({case_root, "/", case_name});
    if (u_sink.beat_count != u_source.output_beat_count || u_source.batch_count == 0) begin
      bench_fail("the case needs complete batches");
    end
    for (int b = 0; b < u_source.batch_count; b++) begin
      if (u_source.batch_tiles[b] != BATCH_TILES) begin
        bench_fail("every batch of the case must have eight tiles");
      end
    end
    u_sink.ready_percent = 100;
    u_source.start(0, u_source.beat_count, 0);
    u_host.load_program({case_root, "/", case_name});
    mark_weight_beats();
    u_host.write(CONTROL, 32'd1);
    while (!u_sink.done()) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    for (int i = 0; i < READ_HISTORY; i++) begin
      if (read_edge[i] != 0) begin
        retire(i);
      end
    end

    if (beats_checked == 0 || low_halves == 0 || high_halves == 0) begin
      bench_fail($sformatf("too few weight beats seen: %0d low halves, %0d high halves", low_halves, high_halves));
    end
    if (words_checked != 2 * u_source.batch_count * TILE_OUTPUT_BEATS) begin
      bench_fail($sformatf("%0d chain words timed, expected %0d", words_checked,
                           2 * u_source.batch_count * TILE_OUTPUT_BEATS));
    end
    // A word that finds the merge FIFO of its row busy with the tile before
    // waits there, so the chain's own latency is the shortest one seen
    if (chain_min > CHAIN_LIMIT) begin
      bench_fail($sformatf("no chain word reached rgb_data in under %0d edges", chain_min));
    end
    $display("%0d weight beats timed in all eight partitions (%0d low halves, %0d high), %0d chain words",
             beats_checked, low_halves, high_halves, words_checked);
    $display("chain words waited up to %0d edges behind the tile before", chain_max);
    $display("FIGURE broadcast_cycles %0d", broadcast_max);
    $display("FIGURE chain_cycles %0d", chain_min);
    $display("BENCH PASS");
    $finish;
  end

endmodule
