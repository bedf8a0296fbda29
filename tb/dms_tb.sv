`timescale 1ns/1ps

// Top-level testbench of dms_top; the run is chosen by +test=NAME
module dms_tb;
  import dms_tb_pkg::*;

  // Options
  string test_name = "";
  string case_root = "tests/cases";
  real period_ns = 0.889;
  real reg_offset_ns = 1.213;
  int seed = 1;

  // Clocks and resets. The bench drives at falling edges and samples the
  // ports on a strobe 10 ps before each rising edge, so that no bench process
  // meets the design at an active edge. Test code runs at rising clk edges.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_sample = 1'b0;
  logic reg_sample = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  real clock_period_ns = 0.889;
  realtime clk_rise_time = 0.0;
  realtime reg_fall_time = 0.0;

  // Ports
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

  int batches_since_reset = 0;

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
    .test_mode(test_mode),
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
    .test_mode(test_mode),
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

  // Core clock, from +period_ns, first rising edge half a period in
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    clock_period_ns = period_ps / 1000.0;
    forever begin
      #((period_ps - high_ps - 10) / 1000.0);
      core_sample = 1'b1;
      #0.010;
      core_sample = 1'b0;
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // Register clock, 5 ns, started off the core clock's grid so that the phases drift
  initial begin
    void'($value$plusargs("reg_offset_ns=%f", reg_offset_ns));
    #(reg_offset_ns - 0.010);
    forever begin
      reg_sample = 1'b1;
      #0.010;
      reg_sample = 1'b0;
      reg_clk = 1'b1;
      #2.5;
      reg_fall_time = $realtime;
      reg_clk = 1'b0;
      #2.490;
    end
  end

  // Watchdog
  initial begin
    string name;
    real limit_us;
    name = "";
    void'($value$plusargs("test=%s", name));
    limit_us = (name == "workload") ? 3000.0 : 1000.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    bench_fail($sformatf("watchdog: +test=%s still running after %0.0f us", name, limit_us));
  end

  // Back pressure. A tile may wait for its input buffer only while the batch
  // two before it, which used the same buffer, has not finished its last
  // layer, and that batch has finished once its first output beat is out.
  // Tests that cut a stream with a core reset turn this off, because the
  // batches after the reset no longer follow the case's own numbering.
  bit wait_check = 1;
  int wait_cycles = 0;
  int longest_free_wait = 0;

  function automatic bit buffer_held(input int batch);
    return batch >= 2 && u_sink.expected_index <= u_source.batch_first_beat[batch - 2];
  endfunction

  always @(posedge core_sample) begin
    if (rst_n === 1'b1 && core_judge && !u_monitor.core_acting() && raw_valid === 1'b1 && raw_ready === 1'b0) begin
      wait_cycles++;
      if (wait_check && !buffer_held(u_source.beat_batch[u_source.position])) begin
        if (wait_cycles > longest_free_wait) begin
          longest_free_wait = wait_cycles;
        end
        if (wait_cycles > TILE_WAIT_LIMIT) begin
          bench_fail($sformatf("raw beat %0d of batch %0d waited %0d cycles, but its input buffer is free",
                               u_source.position, u_source.beat_batch[u_source.position], wait_cycles));
        end
      end
    end else begin
      wait_cycles = 0;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    u_source.random_state = 32'(seed) ^ 32'h3C6E_F372;
    u_sink.random_state = 32'(seed) ^ 32'hA54F_F53A;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "partial": test_partial();
      "registers": test_registers();
      "framing": test_framing();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "min_resets": test_min_resets();
      "overflow": test_overflow();
      "framing_count": test_framing_count();
      "framing_saturation": test_framing_saturation();
      "case": test_case();
      default: bench_fail({"unknown test '", test_name, "'"});
    endcase

    // Any stray beat after the last expected one fails in the sink
    repeat (200) @(posedge clk);
    $display("longest wait of a raw beat for a free input buffer: %0d cycles", longest_free_wait);
    $display("BENCH PASS");
    $finish;
  end

  // Cases
  function automatic string case_directory(input string name);
    return {case_root, "/", name};
  endfunction

  // The expected beats must agree with the batches that the framing rules
  // give, or the batch counts checked below mean nothing
  function automatic void check_case(input string name);
    int final_beat;
    int lasts;
    int expected_lasts;
    if (u_sink.beat_count != u_source.output_beat_count) begin
      bench_fail($sformatf("case %s: rgb.hex has %0d beats, but its raw stream makes %0d complete tiles",
                           name, u_sink.beat_count, u_source.tile_count));
    end
    expected_lasts = 0;
    for (int b = 0; b < u_source.batch_count; b++) begin
      final_beat = u_source.batch_first_beat[b] + u_source.batch_tiles[b] * TILE_OUTPUT_BEATS - 1;
      if (u_sink.beats[final_beat][64] !== u_source.batch_last[b]) begin
        bench_fail($sformatf("case %s: rgb_last of batch %0d disagrees with the framing rules", name, b));
      end
      if (u_source.batch_last[b]) begin
        expected_lasts++;
      end
    end
    if (u_source.ends_in_frame) begin
      bench_fail($sformatf("case %s ends inside a frame, so a following case would join it", name));
    end
    lasts = 0;
    for (int i = 0; i < u_sink.beat_count; i++) begin
      if (u_sink.beats[i][64] === 1'b1) begin
        lasts++;
      end
    end
    if (lasts != expected_lasts) begin
      bench_fail($sformatf("case %s: rgb_last inside a batch", name));
    end
  endfunction

  task automatic load_case(input string name);
    string directory;
    directory = case_directory(name);
    u_source.load(directory);
    u_sink.load(directory);
    u_sink.expected_index = 0;
    check_case(name);
    $display("case %s: %0d raw beats, %0d tiles in %0d batches, %0d output beats",
             name, u_source.beat_count, u_source.tile_count, u_source.batch_count, u_sink.beat_count);
  endtask

  // A batch may wait for the one before it, and that one for the drain of
  // the one before it, so the watchdog allows three bounds of the program's
  // batch. It never allows more than the limit that holds before a program.
  task automatic load_program(input string name);
    realtime limit_ns;
    u_host.load_program(case_directory(name));
    limit_ns = 3.0 * real'(u_host.batch_cycle_bound()) * clock_period_ns;
    u_monitor.stall_limit_ns = (limit_ns < STALL_LIMIT_NS) ? limit_ns : STALL_LIMIT_NS;
    $display("watchdog at %0.0f ns without a transfer", u_monitor.stall_limit_ns);
  endtask

  // Call at a rising clk edge
  task automatic stream_case(input int gap_percent);
    u_source.start(0, u_source.beat_count, gap_percent);
    batches_since_reset += u_source.batch_count;
  endtask

  task automatic finish_frames(input string what);
    while (!u_sink.done() || !u_source.done()) begin
      @(posedge clk);
    end
    u_host.wait_status(STATUS_BUSY, 1'b0, 5000, what);
    u_host.expect_read(STATUS, {16'(batches_since_reset), 16'd0}, 32'hFFFF_0003, {what, ", STATUS at the end"});
    $display("%0.3f ns: %s passed, %0d output beats, %0d with rgb_last", $realtime, what,
             u_sink.received, u_sink.last_count);
  endtask

  // One case from program load to the last output beat. The engine is idle
  // between cases and hunts for the next raw_first, so cases follow each
  // other without a reset.
  task automatic run_case(input string name, input int ready_percent, input int gap_percent);
    load_case(name);
    load_program(name);
    u_host.write(CONTROL, 32'd1);
    @(posedge clk);
    u_sink.ready_percent = ready_percent;
    stream_case(gap_percent);
    finish_frames(name);
  endtask

  // Resets. Both pins are low from time 0, and each rises at the falling
  // edge after the given number of rising edges. Returns at a rising clk edge
  // once both resets have ended.
  task automatic power_on_reset(input int core_cycles, input int reg_cycles);
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
      end
      begin
        repeat (reg_cycles) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        repeat (2) @(posedge reg_clk);
      end
    join
    @(posedge clk);
    batches_since_reset = 0;
  endtask

  // The pin falls early_ns before a rising edge, or at a falling edge for 0,
  // and stays low for the given number of rising edges. The task returns at
  // the edge at which the reset ends, so that what the caller sets up then is
  // offered in the first cycle after the reset.
  task automatic core_reset(input int cycles, input real early_ns);
    if (early_ns > 0.0) begin
      @(posedge clk);
      #(clock_period_ns - early_ns);
    end else begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    batches_since_reset = 0;
  endtask

  // Returns at the falling reg_clk edge after the reset ends, so that an
  // access started at once is in the first cycle after it
  task automatic reg_reset(input int cycles);
    if ($realtime != reg_fall_time) begin
      @(negedge reg_clk);
    end
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    @(negedge reg_clk);
    u_host.drive_time = $realtime;
  endtask

  // Core reset pin from the register clock's side. A change that would meet
  // a rising clk edge or its sampling strobe is moved past the edge.
  task automatic set_core_reset_pin(input logic value);
    realtime next_rise;
    next_rise = clk_rise_time + clock_period_ns;
    if (next_rise - $realtime < 0.015) begin
      #(next_rise - $realtime + 0.020);
    end else if ($realtime - clk_rise_time < 0.005) begin
      #0.020;
    end
    rst_n = value;
  endtask

  function automatic logic [255:0] make_word(input int index, input int variant);
    logic [31:0] state;
    logic [255:0] word;
    state = 32'(seed) ^ 32'(index * 977 + variant * 7919 + 1);
    for (int i = 0; i < 8; i++) begin
      state = next_random(state);
      word[32*i +: 32] = state;
    end
    return word;
  endfunction

  function automatic int spare_word();
    for (int address = 0; address < DESCRIPTOR_BASE; address++) begin
      if (!u_host.program_uses(address)) begin
        return address;
      end
    end
    bench_fail("the program leaves no bank word spare");
    return 0;
  endfunction

  // Runs
  task automatic test_workload();
    longint batch_cycles;
    power_on_reset(20, 5);
    load_case("stock_workload");
    if (u_source.batch_count < 2) begin
      bench_fail("the workload needs two batches");
    end

    // The tiles load while the program does
    u_sink.ready_percent = 100;
    @(posedge clk);
    stream_case(0);
    load_program("stock_workload");
    u_host.write(CONTROL, 32'd1);
    $display("FIGURE activity_start_ns %0d", longint'($realtime));
    finish_frames("workload");

    batch_cycles = u_sink.beat_cycle[u_source.batch_first_beat[1]] - u_sink.beat_cycle[u_source.batch_first_beat[0]];
    $display("FIGURE activity_end_ns %0d", longint'(u_sink.last_beat_time));
    $display("FIGURE batch_cycles %0d", batch_cycles);
  endtask

  task automatic test_backpressure();
    power_on_reset(20, 5);
    u_sink.long_stalls = 1;
    run_case("short_program", 45, 35);
    run_case("short_partial", 70, 60);
  endtask

  task automatic test_partial();
    power_on_reset(20, 5);
    run_case("short_partial", 100, 0);
    run_case("short_long_frame", 100, 0);
    run_case("single_tile", 100, 0);
    run_case("head_only", 100, 0);

    // The same frames again until the batch count has passed 64
    while (batches_since_reset <= 64) begin
      @(posedge clk);
      u_sink.expected_index = 0;
      stream_case(0);
      finish_frames("head_only again");
    end
  endtask

  task automatic test_framing();
    power_on_reset(20, 5);
    run_case("short_framing", 100, 0);
    run_case("short_framing_edges", 100, 0);
  endtask

  task automatic test_overflow();
    power_on_reset(20, 5);
    run_case("overflow_enc3b", 100, 0);
    run_case("overflow_dec2a", 100, 0);
  endtask

  // Any one case folder, named by +case=NAME
  task automatic test_case();
    string name;
    name = "short_program";
    void'($value$plusargs("case=%s", name));
    power_on_reset(20, 5);
    run_case(name, 100, 0);
  endtask

  task automatic test_registers();
    logic [255:0] pattern;
    logic [255:0] word;
    int target;
    int other;
    int middle;
    int unknown [9];

    power_on_reset(20, 5);
    load_case("short_program");

    // Tiles are offered before the program, and nothing may leave until run is set
    @(posedge clk);
    u_sink.forbid_valid = 1;
    u_sink.ready_percent = 100;
    stream_case(0);

    // Values after reset
    u_host.expect_read(IDENT, IDENT_VALUE, '1, "IDENT");
    u_host.expect_read(CONTROL, 32'd0, '1, "CONTROL after reset");
    u_host.expect_read(STATUS, 32'd0, '1, "STATUS after reset");
    u_host.expect_read(ERROR_CLEAR, 32'd0, '1, "read of ERROR_CLEAR");
    u_host.expect_read(BANK_WRITE, 32'd0, '1, "read of BANK_WRITE");
    u_host.expect_read(BANK_READ, 32'd0, '1, "read of BANK_READ");

    // Staging word
    pattern = make_word(1, 0);
    u_host.stage(pattern);
    u_host.read_stage(word);
    if (word !== pattern) begin
      bench_fail($sformatf("staging word reads %064h after writing %064h", word, pattern));
    end

    // Read-only registers ignore writes
    u_host.write(IDENT, 32'd0);
    u_host.expect_read(IDENT, IDENT_VALUE, '1, "IDENT after a write");
    u_host.write(STATUS, 32'hFFFF_FFFF);
    u_host.expect_read(STATUS, 32'd0, '1, "STATUS after a write");

    // Program, then read-back, once with address bits above 9 set
    load_program("short_program");
    target = 0;
    for (int i = 0; i < u_host.word_count; i++) begin
      if (int'(u_host.word_list[i]) < DESCRIPTOR_BASE && int'(u_host.word_list[i]) > target) begin
        target = int'(u_host.word_list[i]);
      end
    end
    middle = int'(u_host.word_list[u_host.word_count / 2]);
    for (int i = 0; i < u_host.word_count; i++) begin
      int address;
      address = int'(u_host.word_list[i]);
      if (i == 0 || i == u_host.word_count - 1 || address == middle || address == target || address == DESCRIPTOR_BASE) begin
        u_host.read_word(address, word);
        if (word !== u_host.bank[address]) begin
          bench_fail($sformatf("bank word %0d reads back %064h, expected %064h", address, word, u_host.bank[address]));
        end
      end
    end
    u_host.write(BANK_READ, 32'hFFFF_FC00 | 32'(middle));
    u_host.read_stage(word);
    if (word !== u_host.bank[middle]) begin
      bench_fail($sformatf("BANK_READ with high address bits set read %064h from word %0d", word, middle));
    end

    // Other indexes read 0 and change nothing, even where they alias a
    // register when the top address bits are dropped
    unknown = '{'h06, 'h07, 'h10, 'h18, 'h40, 'h81, 'h84, 'h88, 'hFF};
    foreach (unknown[i]) begin
      u_host.expect_read(8'(unknown[i]), 32'd0, '1, $sformatf("read of unused index %02h", unknown[i]));
    end
    other = -1;
    for (int i = 0; i < u_host.word_count; i++) begin
      if (other < 0 && u_host.bank[u_host.word_list[i][9:0]] !== u_host.bank[middle]) begin
        other = int'(u_host.word_list[i]);
      end
    end
    if (other < 0) begin
      bench_fail("the program has only one distinct word");
    end
    u_host.write(8'h84, 32'(other));
    u_host.write(8'h85, 32'(other));
    u_host.write(8'h88, ~u_host.bank[middle][31:0]);
    foreach (unknown[i]) begin
      u_host.write(8'(unknown[i]), 32'hFFFF_FFFF);
    end
    u_host.expect_read(CONTROL, 32'd0, '1, "CONTROL after writes of unused indexes");
    u_host.expect_read(STATUS, 32'd0, '1, "STATUS after writes of unused indexes");
    u_host.read_stage(word);
    if (word !== u_host.bank[middle]) begin
      bench_fail("a write of an unused index changed the staging word");
    end
    u_host.read_word(other, word);
    if (word !== u_host.bank[other]) begin
      bench_fail("a write of an unused index changed a bank word");
    end

    // Every tile was taken and no batch started
    while (!u_source.done()) begin
      @(posedge clk);
    end
    repeat (500) @(posedge clk);
    u_host.expect_read(STATUS, 32'd0, 32'hFFFF_0007, "STATUS with tiles loaded before run");

    // Run, with the bits that have no field ignored
    u_host.write(CONTROL, 32'hFFFF_FFFF);
    u_sink.forbid_valid = 0;
    u_host.expect_read(CONTROL, 32'd1, '1, "CONTROL after writing all ones");
    u_host.wait_status(STATUS_BUSY, 1'b1, 2000, "first batch");

    // A bank write and a bank read while busy change nothing and set the error bit
    u_host.write_word(target, ~u_host.bank[target]);
    u_host.expect_read(STATUS, 32'h6, 32'h6, "STATUS after a bank write while busy");
    pattern = make_word(2, 0);
    u_host.stage(pattern);
    u_host.write(BANK_READ, 32'(target));
    u_host.read_stage(word);
    if (word !== pattern) begin
      bench_fail("a bank read while busy changed the staging word");
    end
    u_host.expect_read(STATUS, 32'h2, 32'h2, "error bit after a bank read while busy");

    // ERROR_CLEAR takes bit 0 only
    u_host.write(ERROR_CLEAR, 32'hFFFF_FFFE);
    u_host.expect_read(STATUS, 32'h2, 32'h2, "error bit after ERROR_CLEAR with bit 0 at 0");
    u_host.write(ERROR_CLEAR, 32'd1);
    u_host.expect_read(STATUS, 32'h0, 32'h2, "error bit after ERROR_CLEAR");

    // Clearing run lets the batch in flight finish
    u_host.write(CONTROL, 32'd0);
    u_host.expect_read(STATUS, 32'h0, 32'h4, "run bit after clearing it");
    finish_frames("registers, first frame");
    u_host.read_word(target, word);
    if (word !== u_host.bank[target]) begin
      bench_fail($sformatf("bank word %0d changed by a write while busy", target));
    end

    // With run clear a complete frame waits
    @(posedge clk);
    u_sink.expected_index = 0;
    u_sink.forbid_valid = 1;
    stream_case(0);
    while (!u_source.done()) begin
      @(posedge clk);
    end
    repeat (500) @(posedge clk);
    u_host.expect_read(STATUS, {16'(batches_since_reset - u_source.batch_count), 16'd0}, 32'hFFFF_0007,
                       "STATUS with a frame waiting for run");
    u_host.write(CONTROL, 32'd1);
    u_sink.forbid_valid = 0;
    finish_frames("registers, second frame");
  endtask

  task automatic test_core_reset();
    int cut_beat;
    realtime ack_time;
    int word_address;

    wait_check = 0;
    power_on_reset(20, 5);
    load_case("short_program");
    load_program("short_program");
    u_host.write(CONTROL, 32'd1);
    u_sink.ready_percent = 100;

    // Reset at beat 100 of tile 3 while the source goes on, with a register
    // access started while the reset acts
    @(posedge clk);
    stream_case(0);
    cut_beat = 3 * TILE_BEATS + 100;
    while (u_source.pass_accepted <= cut_beat) begin
      @(posedge clk);
    end
    fork
      core_reset(CORE_RESET_CYCLES + 4, 0.3);
      begin
        @(posedge reg_clk);
        while (!u_monitor.core_acting()) begin
          @(posedge reg_clk);
        end
        u_host.write(CONTROL, 32'd1);
        ack_time = u_host.last_ack_time;
      end
    join
    if (ack_time <= u_monitor.core_reset_end_time) begin
      bench_fail("a core register access was acknowledged while the core reset acted");
    end
    u_host.expect_read(STATUS, 32'h4, 32'hFFFF_0007, "STATUS after a core reset and a run write");

    // The rest of the cut frame is dropped, and the next frame comes out whole
    while (!u_source.done()) begin
      @(posedge clk);
    end
    stream_case(0);
    finish_frames("frame after a reset in a tile");

    // Reset while the output drains, with the error bit set beforehand
    @(posedge clk);
    u_sink.expected_index = 0;
    stream_case(0);
    u_host.wait_status(STATUS_BUSY, 1'b1, 20000, "batch before the reset in the output");
    word_address = int'(u_host.word_list[0]);
    u_host.write_word(word_address, u_host.bank[word_address]);
    u_host.expect_read(STATUS, 32'h2, 32'h2, "error bit before the reset in the output");
    while (u_sink.expected_index < 300) begin
      @(posedge clk);
    end
    core_reset(CORE_RESET_CYCLES + 4, 0.3);

    // Beats in the first cycle after the reset on both streams and the register port
    u_sink.expected_index = 0;
    stream_case(0);
    u_host.write(CONTROL, 32'd1);
    u_host.expect_read(STATUS, 32'h4, 32'hFFFF_0007, "STATUS after a reset in the output");
    finish_frames("frame after a reset in the output");

    // Reset while partition 1 drains the second tile of the batch, with its
    // first words out and more in flight on the chain
    @(posedge clk);
    u_sink.expected_index = 0;
    stream_case(0);
    while (u_sink.expected_index < TILE_OUTPUT_BEATS + 24) begin
      @(posedge clk);
    end
    core_reset(CORE_RESET_CYCLES, 0.3);
    u_sink.expected_index = 0;
    stream_case(0);
    u_host.write(CONTROL, 32'd1);
    finish_frames("frame after a reset in the drain of partition 1");
  endtask

  task automatic test_reg_reset();
    logic [255:0] old_word;
    logic [255:0] new_word;
    logic [255:0] staged;
    logic [255:0] word;
    logic [31:0] data;
    bit completed;
    int spare;
    int crossing;
    int kept;
    int written;

    power_on_reset(20, 5);
    load_case("short_program");
    load_program("short_program");
    spare = spare_word();

    // Tile traffic goes on through the sweeps
    @(posedge clk);
    u_sink.ready_percent = 60;
    stream_case(75);

    // Length of an undisturbed bank write
    u_host.stage(make_word(0, 0));
    u_host.write(BANK_WRITE, 32'(spare));
    crossing = u_host.last_access_cycles;
    $display("a bank write takes %0d reg_clk cycles to its acknowledge", crossing);

    // Register reset in each cycle of a bank write
    kept = 0;
    written = 0;
    for (int k = 0; k <= crossing + 2; k++) begin
      old_word = make_word(k, 1);
      new_word = make_word(k, 2);
      u_host.write_word(spare, old_word);
      u_host.read_word(spare, word);
      if (word !== old_word) begin
        bench_fail($sformatf("bank word %0d did not take an undisturbed write", spare));
      end
      u_host.stage(new_word);
      fork
        u_host.access(1'b1, BANK_WRITE, 32'(spare), data, completed);
        begin
          repeat (k) @(negedge reg_clk);
          reg_reset(REG_RESET_CYCLES);
        end
      join
      u_host.expect_read(BANK_DATA, new_word[31:0], '1, "staging word in the first access after a register reset");
      u_host.read_word(spare, word);
      if (word === new_word) begin
        written++;
      end else if (word === old_word) begin
        kept++;
      end else begin
        bench_fail($sformatf("register reset %0d cycles into a bank write left word %0d at %064h, neither old nor new",
                             k, spare, word));
      end
    end
    $display("register reset in a bank write: %0d words written, %0d kept", written, kept);

    // Register reset in each cycle of a bank read, which leaves the staging
    // word as it was or as the bank word
    old_word = make_word(100, 1);
    u_host.write_word(spare, old_word);
    for (int k = 0; k <= crossing + 2; k++) begin
      staged = make_word(k, 3);
      u_host.stage(staged);
      fork
        u_host.access(1'b1, BANK_READ, 32'(spare), data, completed);
        begin
          repeat (k) @(negedge reg_clk);
          reg_reset(REG_RESET_CYCLES);
        end
      join
      u_host.read_stage(word);
      if (word !== staged && word !== old_word) begin
        bench_fail($sformatf("register reset %0d cycles into a bank read left the staging word at %064h", k, word));
      end
    end

    // The engine runs while register resets cut status reads
    u_host.write(CONTROL, 32'd1);
    for (int k = 0; k <= crossing + 2; k++) begin
      fork
        u_host.access(1'b0, STATUS, 32'd0, data, completed);
        begin
          repeat (k) @(negedge reg_clk);
          reg_reset(REG_RESET_CYCLES);
        end
      join
      u_host.expect_read(STATUS, 32'h4, 32'h6, "STATUS in the first access after a register reset");
    end
    finish_frames("frame under register resets");
  endtask

  task automatic test_min_resets();
    logic [31:0] data;
    bit completed;
    int crossing;
    int steps;
    int run_kept;
    int run_lost;
    string kinds [3];

    // Both from time 0, at their minimum lengths
    power_on_reset(CORE_RESET_CYCLES, REG_RESET_CYCLES);
    u_host.expect_read(IDENT, IDENT_VALUE, '1, "IDENT after the first resets");
    u_host.expect_read(STATUS, 32'd0, '1, "STATUS after the first resets");

    // Each alone, then both together
    core_reset(CORE_RESET_CYCLES, 0.0);
    u_host.expect_read(STATUS, 32'd0, '1, "STATUS in the first access after a core reset");
    reg_reset(REG_RESET_CYCLES);
    u_host.expect_read(IDENT, IDENT_VALUE, '1, "IDENT in the first access after a register reset");
    fork
      core_reset(CORE_RESET_CYCLES, 0.0);
      reg_reset(REG_RESET_CYCLES);
    join
    u_host.expect_read(STATUS, 32'd0, '1, "STATUS after both resets");

    // Each kind of reset in each cycle of a CONTROL write crossing into the
    // core. A core reset alone steps by clk cycles, so that it meets every
    // stage of the crossing on the core side, and the others by reg_clk cycles.
    u_host.write(CONTROL, 32'd0);
    crossing = u_host.last_access_cycles;
    $display("a CONTROL write takes %0d reg_clk cycles to its acknowledge", crossing);
    kinds = '{"core", "register", "both"};
    foreach (kinds[kind]) begin
      run_kept = 0;
      run_lost = 0;
      steps = (kind == 0) ? (crossing + 2) * 6 : crossing + 2;
      for (int k = 0; k <= steps; k++) begin
        fork
          u_host.access(1'b1, CONTROL, 32'd1, data, completed);
          begin
            if (kind == 0) begin
              repeat (k) @(posedge clk);
              @(negedge clk);
            end else begin
              repeat (k) @(negedge reg_clk);
            end
            fork
              begin
                if (kind != 1) begin
                  set_core_reset_pin(1'b0);
                  repeat (CORE_RESET_CYCLES) @(posedge clk);
                  @(negedge clk);
                  rst_n = 1'b1;
                  repeat (2) @(posedge clk);
                end
              end
              begin
                if (kind != 0) begin
                  reg_reset(REG_RESET_CYCLES);
                end
              end
            join
          end
        join
        if (kind == 0 && !completed) begin
          bench_fail("a CONTROL write was lost in a core reset alone");
        end
        u_host.read(STATUS, data);
        if ((data & 32'hFFFF_0003) != 0) begin
          bench_fail($sformatf("STATUS %08h after a %s reset %0d cycles into a CONTROL write", data, kinds[kind], k));
        end
        if (data[STATUS_RUN]) begin
          run_kept++;
        end else begin
          run_lost++;
        end
        u_host.write(CONTROL, 32'd0);
        u_host.expect_read(CONTROL, 32'd0, '1, "CONTROL after the crossing sweep");
      end
      $display("%s reset in a CONTROL write: run set %0d times, clear %0d times", kinds[kind], run_kept, run_lost);
    end
    batches_since_reset = 0;

    // Scan mode with scan_en at 0, where each pin resets its domain directly.
    // The monitor then expects raw_ready and rgb_valid at 0 from the first
    // edge with the pin low, and reg_ack likewise, which only a bypassed
    // synchronizer gives. The register reset falls while reg_ack is 1.
    @(negedge clk);
    test_mode = 1'b1;
    @(posedge core_sample);
    if (raw_ready !== 1'b1) begin
      bench_fail("raw_ready is not 1 in the hunt before a core reset in scan mode");
    end
    core_reset(CORE_RESET_CYCLES, 0.0);
    u_host.expect_read(STATUS, 32'd0, '1, "STATUS in the first access after a core reset in scan mode");
    fork
      u_host.access(1'b0, IDENT, 32'd0, data, completed);
      begin
        do begin
          @(posedge reg_sample);
        end while (reg_ack !== 1'b1);
        reg_reset(REG_RESET_CYCLES);
      end
    join
    u_host.expect_read(IDENT, IDENT_VALUE, '1, "IDENT in the first access after a register reset in scan mode");
    u_host.write(CONTROL, 32'd1);
    fork
      core_reset(CORE_RESET_CYCLES, 0.0);
      reg_reset(REG_RESET_CYCLES);
    join
    u_host.expect_read(STATUS, 32'd0, '1, "STATUS after both resets in scan mode");
    repeat (4) @(posedge clk);
    @(negedge clk);
    test_mode = 1'b0;
    batches_since_reset = 0;

    // Then a whole short run
    load_case("short_program");
    u_sink.ready_percent = 100;
    load_program("short_program");
    u_host.write(CONTROL, 32'd1);
    @(posedge clk);
    stream_case(0);
    finish_frames("short run after the minimum resets");
  endtask

  // Runs of the framing-break count
  `include "dms_tb_framing.svh"

endmodule
