`timescale 1ns/1ps

// The batch count taken through its wrap at the ports, from a deposited count
module dms_wrap_tb;
  import dms_tb_pkg::*;

  localparam logic [7:0] FRAMING_BREAKS = 8'h06;
  localparam logic [31:0] CLEAR_ERROR = 32'd1;
  localparam logic [31:0] CLEAR_FRAMING = 32'd2;
  localparam logic [31:0] CLEAR_COUNT = 32'd4;
  localparam int BREAK_SETTLE_CYCLES = 16;
  localparam string CASE_NAME = "head_only";

  // Phase grid of the meeting trials, as in the batch_count run of dms_tb
  localparam longint REG_PERIOD_PS = 5000;
  localparam int SLOTS = 24;
  localparam longint SLOT_DRIFT_LIMIT_PS = 2;
  localparam int GUARDED_REG_CYCLES = 8;
  localparam longint PHASE_GUARD_PS = 4;
  localparam int PLAN_CANDIDATES = 400;
  localparam int PRELOAD_CYCLES = 32;
  localparam int TRIAL_MARGIN_CYCLES = 40;
  localparam int REG_CYCLE_CLKS = 6;

  string case_root = "tests/cases";
  real reg_offset_ns = 1.213;

  // Clocks and resets, driven as dms_tb drives them
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_sample = 1'b0;
  logic reg_sample = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real clock_period_ns = 0.889;
  realtime clk_rise_time = 0.0;
  realtime reg_fall_time = 0.0;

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
    .test_mode(1'b0),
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

  // Count deposit of the level under test
  dms_wrap_count u_count ();

  initial begin
    int period_ps;
    int high_ps;
    real period_ns;
    period_ns = clock_period_ns;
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

  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    bench_fail($sformatf("watchdog: still running after %0.0f us", limit_us));
  end

  // Expected register fields
  int expected_count = 0;
  bit expected_wrapped = 0;
  bit expected_error = 0;
  bit expected_framing = 0;
  int expected_breaks = 0;
  bit expected_run = 0;
  int spare_address = 0;

  function automatic logic [31:0] status_word(input int count, input bit wrapped, input bit busy);
    return {16'(count), 11'd0, wrapped, expected_framing, expected_run, expected_error, busy};
  endfunction

  task automatic expect_state(input string what);
    u_host.expect_read(STATUS, status_word(expected_count, expected_wrapped, 1'b0), '1, what);
    u_host.expect_read(FRAMING_BREAKS, 32'(expected_breaks), '1, what);
  endtask

  string current_part = "";
  realtime part_start = 0.0;

  // Starts a part, and gives the verdict of the one before
  task automatic part(input string name);
    if (current_part != "") begin
      $display("PASS %s, %0.1f us simulated", current_part, ($realtime - part_start) / 1000.0);
    end
    current_part = name;
    part_start = $realtime;
    if (name != "") begin
      $display("%0.3f ns: part %s", $realtime, name);
    end
  endtask

  // The engine must be idle with no access in flight
  task automatic deposit(input int value, input string what);
    @(negedge clk);
    u_count.deposit(16'(value));
    expected_count = value;
    $display("%0.3f ns: count deposited at %04h", $realtime, value);
    u_host.expect_read(STATUS, status_word(expected_count, expected_wrapped, 1'b0), '1, {what, ", after the deposit"});
  endtask

  task automatic count_completion();
    if (expected_count == 'hFFFF) begin
      expected_wrapped = 1;
    end
    expected_count = (expected_count + 1) % 65536;
  endtask

  // Tile 0 of the case, a frame of its own, as a batch from an idle engine
  // until its output has drained. With with_error, a bank write while it
  // computes sets the error bit. Returns the clk cycles from its last raw
  // beat to its first output beat.
  task automatic lone_batch(input bit with_error, input string what, output int latency);
    longint last_beat_cycle;
    @(posedge clk);
    u_sink.expected_index = 0;
    u_source.start(0, TILE_BEATS, 0);
    if (with_error) begin
      u_host.wait_status(STATUS_BUSY, 1'b1, 5000, what);
      u_host.write(BANK_WRITE, 32'(spare_address));
      expected_error = 1;
    end
    while (!u_source.done()) begin
      @(posedge clk);
    end
    last_beat_cycle = u_sink.cycle;
    while (u_sink.expected_index < TILE_OUTPUT_BEATS) begin
      @(posedge clk);
    end
    latency = int'(u_sink.beat_cycle[0] - last_beat_cycle);
    count_completion();
  endtask

  task automatic batch(input string what);
    int latency;
    lone_batch(1'b0, what, latency);
  endtask

  // Beat 0 opens a frame and beat 255 cuts it at its second beat: one break,
  // and the engine hunts again
  task automatic framing_break();
    @(posedge clk);
    u_source.start(0, 1, 0);
    while (!u_source.done()) begin
      @(posedge clk);
    end
    u_source.start(TILE_BEATS - 1, TILE_BEATS, 0);
    while (!u_source.done()) begin
      @(posedge clk);
    end
    repeat (BREAK_SETTLE_CYCLES) @(posedge clk);
    expected_framing = 1;
    expected_breaks++;
  endtask

  task automatic clear(input logic [31:0] value, input string what);
    u_host.write(ERROR_CLEAR, value);
    if (value[0]) begin
      expected_error = 0;
    end
    if (value[1]) begin
      expected_framing = 0;
      expected_breaks = 0;
    end
    if (value[2]) begin
      expected_count = 0;
      expected_wrapped = 0;
    end
    expect_state($sformatf("%s, after ERROR_CLEAR %08h", what, value));
  endtask

  // Resets, as dms_tb gives them
  task automatic power_on_reset();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        repeat (2) @(posedge reg_clk);
      end
    join
    @(posedge clk);
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(clock_period_ns - 0.3);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    expected_count = 0;
    expected_wrapped = 0;
    expected_error = 0;
    expected_framing = 0;
    expected_breaks = 0;
    expected_run = 0;
  endtask

  task automatic register_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    @(negedge reg_clk);
    u_host.drive_time = $realtime;
  endtask

  function automatic int spare_word();
    for (int address = 0; address < DESCRIPTOR_BASE; address++) begin
      if (!u_host.program_uses(address)) begin
        return address;
      end
    end
    bench_fail("the program leaves no bank word spare");
    return 0;
  endfunction

  // Meeting trials. Slot s starts its access at slot_zero_ps + s * slot_step_ps,
  // a falling reg_clk edge. The step is a whole number of reg_clk cycles within
  // SLOT_DRIFT_LIMIT_PS of a whole number of clk cycles, and slot 0 keeps every
  // reg_clk edge of the crossing PHASE_GUARD_PS away from the clk edges in all
  // slots, so the core carries out the access the same number of clk cycles
  // after its request in every slot.
  longint clk_period_ps = 0;
  longint slot_step_ps = 0;
  longint slot_drift_ps = 0;
  longint slot_zero_ps = 0;
  longint previous_beat_ps = 0;
  int slot = -1;
  int batch_latency = 0;
  int clear_cycles = 0;

  function automatic longint picoseconds(input realtime value_ns);
    return longint'(value_ns * 1000.0);
  endfunction

  function automatic longint now_ps();
    return picoseconds($realtime);
  endfunction

  function automatic longint next_rise_ps(input longint time_ps);
    longint rise;
    rise = picoseconds(clk_rise_time);
    return rise + ((time_ps - rise) / clk_period_ps + 1) * clk_period_ps;
  endfunction

  task automatic plan_slots(input longint earliest_ps, input int spacing_cycles);
    longint first_steps;
    longint remainder;
    longint candidate;
    longint rise;
    longint phase;
    bit found;
    bit safe;

    first_steps = (longint'(spacing_cycles) * clk_period_ps + REG_PERIOD_PS - 1) / REG_PERIOD_PS;
    found = 0;
    for (longint steps = first_steps; steps < first_steps + clk_period_ps && !found; steps++) begin
      remainder = (steps * REG_PERIOD_PS) % clk_period_ps;
      slot_drift_ps = (remainder * 2 > clk_period_ps) ? remainder - clk_period_ps : remainder;
      if (slot_drift_ps <= SLOT_DRIFT_LIMIT_PS && slot_drift_ps >= -SLOT_DRIFT_LIMIT_PS) begin
        slot_step_ps = steps * REG_PERIOD_PS;
        found = 1;
      end
    end
    if (!found) begin
      bench_fail("no slot step keeps the phase");
    end

    candidate = picoseconds(reg_fall_time);
    while (candidate < earliest_ps) begin
      candidate += REG_PERIOD_PS;
    end
    rise = picoseconds(clk_rise_time);
    found = 0;
    for (int tries = 0; tries < PLAN_CANDIDATES && !found; tries++) begin
      safe = 1;
      for (int edge_index = 0; edge_index < 2 * GUARDED_REG_CYCLES; edge_index++) begin
        for (int index = 0; index < SLOTS; index++) begin
          phase = (candidate + edge_index * REG_PERIOD_PS / 2 + index * slot_drift_ps - rise) % clk_period_ps;
          if (phase < 0) begin
            phase += clk_period_ps;
          end
          if (phase < PHASE_GUARD_PS || phase > clk_period_ps - PHASE_GUARD_PS) begin
            safe = 0;
          end
        end
      end
      if (safe) begin
        found = 1;
      end else begin
        candidate += REG_PERIOD_PS;
      end
    end
    if (!found) begin
      bench_fail("no start of the slots keeps the reg_clk edges away from the clk edges");
    end
    slot_zero_ps = candidate;
    slot = -1;
    $display("slots every %0d reg_clk cycles (%0d ps a slot against the clk edges), slot 0 at %0.3f ns",
             slot_step_ps / REG_PERIOD_PS, slot_drift_ps, slot_zero_ps / 1000.0);
  endtask

  // One trial in the next slot: the tile's last raw beat is taken offset clk
  // cycles after the first clk edge that follows the access's request, and
  // the access is a bit 2 clear or a STATUS read. The rest of the tile was
  // streamed in by the trial before. With a value of 0 or more the count is
  // deposited first. Returns what the read returned, or STATUS read after
  // the clear and the completion.
  task automatic trial(input int offset, input bit with_clear, input int value, output logic [31:0] status);
    longint request_ps;
    longint beat_ps;
    longint last_beat_cycle;
    logic [31:0] data;
    data = '0;
    last_beat_cycle = 0;
    slot++;
    if (slot >= SLOTS) begin
      bench_fail("meeting: the trials ran out of slots");
    end
    if (value >= 0) begin
      deposit(value, $sformatf("meeting, slot %0d", slot));
    end
    request_ps = slot_zero_ps + slot * slot_step_ps;
    beat_ps = next_rise_ps(request_ps) + offset * clk_period_ps;
    if (beat_ps - clk_period_ps <= now_ps() ||
        beat_ps < previous_beat_ps + (batch_latency + 2 * TILE_OUTPUT_BEATS + TRIAL_MARGIN_CYCLES) * clk_period_ps) begin
      bench_fail($sformatf("meeting: the trial at offset %0d is planned too early", offset));
    end

    u_sink.expected_index = 0;
    fork
      begin
        while (now_ps() < beat_ps - clk_period_ps) begin
          @(posedge clk);
        end
        u_source.start(TILE_BEATS - 1, TILE_BEATS, 0);
        @(posedge clk);
        if (now_ps() != beat_ps || !u_source.done()) begin
          bench_fail($sformatf("meeting: the last raw beat was not taken at %0.3f ns", beat_ps / 1000.0));
        end
        last_beat_cycle = u_sink.cycle;
        repeat (PRELOAD_CYCLES) @(posedge clk);
        u_source.start(0, TILE_BEATS - 1, 0);
        while (u_sink.expected_index < TILE_OUTPUT_BEATS) begin
          @(posedge clk);
        end
      end
      begin
        while (now_ps() < request_ps) begin
          @(negedge reg_clk);
        end
        if (now_ps() != request_ps) begin
          bench_fail("meeting: an access missed its falling reg_clk edge");
        end
        u_host.drive_time = $realtime;
        if (with_clear) begin
          u_host.write(ERROR_CLEAR, CLEAR_COUNT);
        end else begin
          u_host.read(STATUS, data);
        end
      end
    join
    previous_beat_ps = beat_ps;
    if (u_sink.beat_cycle[0] - last_beat_cycle != longint'(batch_latency)) begin
      bench_fail($sformatf("meeting: offset %0d gave its first output beat %0d cycles after the last raw beat, not %0d",
                           offset, u_sink.beat_cycle[0] - last_beat_cycle, batch_latency));
    end
    if (with_clear) begin
      u_host.read(STATUS, data);
    end
    status = data;
  endtask

  // Missed is 1 if the read returned the count from before the completion
  task automatic read_trial(input int offset, output bit missed, output bit busy);
    logic [31:0] data;
    int count_before;
    string relation;
    count_before = expected_count;
    trial(offset, 1'b0, -1, data);
    if (data === status_word(count_before, expected_wrapped, 1'b1) || data === status_word(count_before, expected_wrapped, 1'b0)) begin
      missed = 1;
      relation = "before";
    end else if (data === status_word(count_before + 1, expected_wrapped, 1'b0)) begin
      missed = 0;
      relation = "after";
    end else begin
      bench_fail($sformatf("meeting: a STATUS read at offset %0d returned %08h, and the count stood at %0d before the completion",
                           offset, data, count_before));
    end
    busy = data[STATUS_BUSY];
    count_completion();
    $display("%0.3f ns: slot %0d, STATUS read at offset %0d returned %08h, from %s the completion",
             $realtime, slot, offset, data, relation);
  endtask

  // A bit 2 clear from a deposited count, the completion at a given offset
  task automatic clear_trial(input int offset, input int value, input int count, input string relation);
    logic [31:0] data;
    trial(offset, 1'b1, value, data);
    expected_count = count;
    expected_wrapped = 0;
    if (data !== status_word(count, 1'b0, 1'b0)) begin
      bench_fail($sformatf("meeting: a clear from %04h with the completion %s its cycle left STATUS %08h, expected %08h",
                           value, relation, data, status_word(count, 1'b0, 1'b0)));
    end
    $display("%0.3f ns: slot %0d, clear from %04h at offset %0d, the completion %s its cycle: count %0d, wrapped bit 0",
             $realtime, slot, value, offset, relation, count);
  endtask

  // Two batches of eight copies of tile 0 write both input buffers of every
  // partition. Without them the partitions that get no tile in a lone batch
  // compute on SRAM words never written, which are unknown in four states
  // and trip the lanes' overflow assertion of the RTL.
  task automatic fill_input_buffers();
    logic [67:0] raw_tile [0:TILE_BEATS-1];
    logic [67:0] rgb_tile [0:TILE_OUTPUT_BEATS-1];
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      raw_tile[beat] = u_source.beats[beat] & ~68'h3_0000_0000_0000_0000;
    end
    for (int beat = 0; beat < TILE_OUTPUT_BEATS; beat++) begin
      rgb_tile[beat] = u_sink.beats[beat] & ~68'h1_0000_0000_0000_0000;
    end
    for (int tile = 0; tile < BATCH_TILES; tile++) begin
      for (int beat = 0; beat < TILE_BEATS; beat++) begin
        u_source.beats[tile * TILE_BEATS + beat] = raw_tile[beat];
      end
      for (int beat = 0; beat < TILE_OUTPUT_BEATS; beat++) begin
        u_sink.beats[tile * TILE_OUTPUT_BEATS + beat] = rgb_tile[beat];
      end
    end
    u_source.beats[0][65] = 1'b1;
    u_source.beats[BATCH_TILES * TILE_BEATS - 1][64] = 1'b1;
    u_sink.beats[BATCH_TILES * TILE_OUTPUT_BEATS - 1][64] = 1'b1;
    u_sink.beat_count = BATCH_TILES * TILE_OUTPUT_BEATS;

    for (int pass = 0; pass < 2; pass++) begin
      @(posedge clk);
      u_sink.expected_index = 0;
      u_source.start(0, BATCH_TILES * TILE_BEATS, 0);
      while (!u_sink.done()) begin
        @(posedge clk);
      end
      count_completion();
    end
    u_source.load({case_root, "/", CASE_NAME});
    u_sink.load({case_root, "/", CASE_NAME});
    expect_state("power_on, after two batches of eight tiles");
  endtask

  // Parts
  task automatic power_on();
    realtime limit_ns;
    part("power_on");
    power_on_reset();
    expect_state("power_on, first access after both resets");
    u_sink.ready_percent = 100;
    u_source.load({case_root, "/", CASE_NAME});
    u_sink.load({case_root, "/", CASE_NAME});
    u_host.load_program({case_root, "/", CASE_NAME});
    limit_ns = 3.0 * real'(u_host.batch_cycle_bound()) * clock_period_ns;
    u_monitor.stall_limit_ns = (limit_ns < STALL_LIMIT_NS) ? limit_ns : STALL_LIMIT_NS;
    spare_address = spare_word();
    u_host.write(CONTROL, 32'd1);
    expected_run = 1;
    fill_input_buffers();
  endtask

  task automatic wrap();
    part("wrap");
    deposit('hFFFE, "wrap");
    batch("wrap, to 0xFFFF");
    expect_state("wrap, after the completion to 0xFFFF");
    batch("wrap, to 0");
    if (!expected_wrapped) begin
      bench_fail("wrap: the model did not wrap");
    end
    expect_state("wrap, after the completion from 0xFFFF");
    batch("wrap, to 1");
    expect_state("wrap, after the completion after the wrap");
  endtask

  task automatic wrapped_kept();
    int latency;
    part("wrapped_kept");
    lone_batch(1'b1, "wrapped_kept, error", latency);
    framing_break();
    expect_state("wrapped_kept, error and framing set");
    clear(CLEAR_ERROR, "wrapped_kept");
    clear(CLEAR_FRAMING, "wrapped_kept");
    lone_batch(1'b1, "wrapped_kept, error again", latency);
    framing_break();
    clear(CLEAR_ERROR | CLEAR_FRAMING, "wrapped_kept");
    lone_batch(1'b1, "wrapped_kept, error a third time", latency);
    framing_break();
    clear(~CLEAR_COUNT, "wrapped_kept");

    // FRAMING_BREAKS bit 4 at 1 while the wrapped bit is 1, then at 0
    while (expected_breaks < 16) begin
      framing_break();
    end
    expect_state("wrapped_kept, 16 breaks");

    // The clear's crossing in clk cycles, for the meeting trials
    fork
      clear(CLEAR_COUNT, "wrapped_kept, count clear with 16 breaks");
      begin
        while (reg_req !== 1'b1) begin
          @(posedge clk);
        end
        clear_cycles = 0;
        while (reg_ack !== 1'b1) begin
          @(posedge clk);
          clear_cycles++;
        end
      end
    join
    clear(CLEAR_FRAMING, "wrapped_kept");
  endtask

  task automatic resets();
    int latency;
    part("resets");
    deposit('hFFFF, "resets");
    batch("resets, wrap");
    expect_state("resets, after the wrap");
    register_reset();
    expect_state("resets, first access after a register reset");
    lone_batch(1'b1, "resets, error", latency);
    framing_break();
    expect_state("resets, every field set");
    core_reset();
    expect_state("resets, first access after a core reset");
    u_host.write(CONTROL, 32'd1);
    expected_run = 1;
    batch("resets, first batch after the core reset");
    expect_state("resets, first batch after the core reset");
  endtask

  task automatic high_clears();
    int values [4];
    part("high_clears");
    deposit('hFFFF, "high_clears");
    batch("high_clears, wrap");
    values = '{'hFFFF, 'hAAAA, 'h5555, 'h7FFF};
    foreach (values[i]) begin
      deposit(values[i], $sformatf("high_clears, %04h", values[i]));
      clear(CLEAR_COUNT, $sformatf("high_clears, %04h", values[i]));
    end
    batch("high_clears, after the last clear");
    expect_state("high_clears, after the last clear");
  endtask

  // STATUS reads find the offset same at which the completion falls in the
  // access's cycle, as in the batch_count run of dms_tb, and bit 2 clears
  // from deposited counts then meet the completion there. This rests on the
  // core carrying out a read and a write in the same cycle of the crossing.
  task automatic meeting();
    int low;
    int high;
    int middle;
    int same;
    bit missed;
    bit busy;
    bit same_busy;
    part("meeting");
    deposit('hFFFF, "meeting");
    lone_batch(1'b0, "meeting, wrap", batch_latency);

    low = -batch_latency - 2;
    high = clear_cycles + 2 * REG_CYCLE_CLKS;
    clk_period_ps = picoseconds(clock_period_ns);
    plan_slots(now_ps() + longint'(TILE_BEATS + 64 - low) * clk_period_ps,
               batch_latency + 2 * TILE_OUTPUT_BEATS + TRIAL_MARGIN_CYCLES + (high - low));
    previous_beat_ps = 0;
    @(posedge clk);
    u_source.start(0, TILE_BEATS - 1, 0);

    read_trial(low, missed, busy);
    if (missed) begin
      bench_fail($sformatf("meeting: a read at offset %0d, the low end, did not see the completion", low));
    end
    read_trial(high, missed, busy);
    if (!missed) begin
      bench_fail($sformatf("meeting: a read at offset %0d, the high end, saw the completion", high));
    end
    same_busy = busy;
    while (high - low > 1) begin
      middle = low + (high - low) / 2;
      read_trial(middle, missed, busy);
      if (missed) begin
        high = middle;
        same_busy = busy;
      end else begin
        low = middle;
      end
    end
    same = high;
    if (!same_busy) begin
      bench_fail($sformatf("meeting: the read at offset %0d returned the count from before the completion with busy at 0", same));
    end
    read_trial(same + 1, missed, busy);
    if (!missed || !busy) begin
      bench_fail($sformatf("meeting: a read at offset %0d, a cycle before the completion, saw it or returned busy at 0", same + 1));
    end

    // The first clear meets the wrap with the wrapped bit already 1
    clear_trial(same, 'hFFFF, 1, "in");
    clear_trial(same, 'hFFFF, 1, "in");
    clear_trial(same - 1, 'hFFFF, 0, "one cycle before");
    clear_trial(same, 'hAAAA, 1, "in");
    clear_trial(same, 'h5555, 1, "in");
    clear_trial(same, 'h7FFF, 1, "in");
    $display("%0.3f ns: in %0d trials the completion fell in the access's cycle at offset %0d", $realtime, slot + 1, same);

    // The last trial loaded a tile, which now runs as a batch
    @(posedge clk);
    u_sink.expected_index = 0;
    u_source.start(TILE_BEATS - 1, TILE_BEATS, 0);
    while (u_sink.expected_index < TILE_OUTPUT_BEATS) begin
      @(posedge clk);
    end
    count_completion();
    expect_state("meeting, after the trials");
  endtask

  initial begin
    void'($value$plusargs("cases=%s", case_root));
    power_on();
    wrap();
    wrapped_kept();
    resets();
    high_clears();
    meeting();
    repeat (200) @(posedge clk);
    part("");
    $display("BENCH PASS");
    $finish;
  end

endmodule
