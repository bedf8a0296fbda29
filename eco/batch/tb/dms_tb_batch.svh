  // Batch count runs of dms_tb, included into the module after the framing runs

  localparam logic [31:0] CLEAR_COUNT = 32'd4;
  localparam longint REG_PERIOD_PS = 5000;

  // Phase grid of the sweep: its slots, the drift allowed from one slot to
  // the next, and the reg_clk cycles after a request whose edges must keep
  // PHASE_GUARD_PS away from every clk edge in every slot
  localparam int SWEEP_SLOTS = 24;
  localparam longint SLOT_DRIFT_LIMIT_PS = 2;
  localparam int GUARDED_REG_CYCLES = 8;
  localparam longint PHASE_GUARD_PS = 4;
  localparam int PLAN_CANDIDATES = 400;

  // A trial loads the next trial's tile this many cycles after its own last
  // raw beat, and leaves this many idle cycles after its drain
  localparam int PRELOAD_CYCLES = 32;
  localparam int TRIAL_MARGIN_CYCLES = 40;

  // Clk cycles of one reg_clk cycle, rounded up
  localparam int REG_CYCLE_CLKS = 6;

  int expected_count = 0;
  bit expected_error = 0;
  bit expected_framing = 0;
  int expected_breaks = 0;
  bit expected_run = 0;
  int batch_spare = 0;

  // From the clear in traffic: clk cycles from a lone tile's last raw beat to
  // its first output beat, and from a clear's request to its acknowledge
  int batch_latency = 0;
  int clear_cycles = 0;

  longint clk_period_ps = 0;
  longint slot_step_ps = 0;
  longint slot_drift_ps = 0;
  longint slot_zero_ps = 0;
  int slot = -1;
  longint previous_beat_ps = 0;

  function automatic longint picoseconds(input realtime value_ns);
    return longint'(value_ns * 1000.0);
  endfunction

  function automatic longint now_ps();
    return picoseconds($realtime);
  endfunction

  // First rising clk edge after a time
  function automatic longint next_rise_ps(input longint time_ps);
    longint rise;
    rise = picoseconds(clk_rise_time);
    return rise + ((time_ps - rise) / clk_period_ps + 1) * clk_period_ps;
  endfunction

  function automatic logic [31:0] status_word(input int count, input bit busy);
    return {16'(count), 11'd0, 1'b0, expected_framing, expected_run, expected_error, busy};
  endfunction

  task automatic expect_state(input bit busy, input bit breaks, input string what);
    u_host.expect_read(STATUS, status_word(expected_count, busy), '1, what);
    if (breaks) begin
      u_host.expect_read(FRAMING_BREAKS, 32'(expected_breaks), '1, what);
    end
  endtask

  task automatic part(input string name);
    $display("%0.3f ns: part %s", $realtime, name);
  endtask

  // Tile 0 of head_only, a frame of its own, as a batch from an idle engine
  // until its output has drained. With with_error, a bank write while it
  // computes sets the error bit.
  task automatic lone_batch(input bit with_error, input string what);
    @(posedge clk);
    u_sink.expected_index = 0;
    u_source.start(0, TILE_BEATS, 0);
    if (with_error) begin
      u_host.wait_status(STATUS_BUSY, 1'b1, 5000, what);
      u_host.write(BANK_WRITE, 32'(batch_spare));
      expected_error = 1;
    end
    while (u_sink.expected_index < TILE_OUTPUT_BEATS) begin
      @(posedge clk);
    end
    expected_count++;
  endtask

  // Beat 0 opens a frame and beat 255 cuts it at its second beat, which is
  // one break and leaves the engine hunting. Call while it hunts.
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

  // The error bit, the framing record and a count of at least 1, all set
  task automatic set_every_field(input string what);
    lone_batch(1'b1, what);
    framing_break();
    expect_state(1'b0, 1'b1, {what, ", every field set"});
  endtask

  // Batch A, tile 0, completes before the clear's request. The clear then
  // crosses while the tiles of batch B stream in with gaps and the output of
  // A drains at random rgb_ready, and B closes after its acknowledge, so the
  // count ends at exactly 1.
  task automatic clear_in_traffic();
    longint last_beat_cycle;
    int request_position;
    int acknowledge_position;
    int request_output;
    request_position = 0;
    acknowledge_position = 0;
    request_output = 0;
    part("clear_in_traffic");

    @(posedge clk);
    u_sink.expected_index = 0;
    u_source.start(0, TILE_BEATS, 0);
    while (!u_source.done()) begin
      @(posedge clk);
    end
    last_beat_cycle = u_sink.cycle;
    while (u_sink.expected_index == 0) begin
      @(posedge clk);
    end
    batch_latency = int'(u_sink.beat_cycle[0] - last_beat_cycle);
    expected_count++;

    // Traffic
    u_sink.ready_percent = 70;
    u_source.start(TILE_BEATS, u_source.beat_count, 40);
    expect_state(1'b0, 1'b0, "clear_in_traffic, STATUS after batch A");
    fork
      u_host.write(ERROR_CLEAR, CLEAR_COUNT);
      begin
        while (reg_req !== 1'b1) begin
          @(posedge clk);
        end
        request_position = u_source.position;
        request_output = u_sink.expected_index;
        clear_cycles = 0;
        while (reg_ack !== 1'b1) begin
          @(posedge clk);
          clear_cycles++;
        end
        acknowledge_position = u_source.position;
      end
    join
    expected_count = 0;
    expect_state(1'b0, 1'b0, "clear_in_traffic, STATUS after the clear");
    if (u_source.done()) begin
      bench_fail("clear_in_traffic: the tiles of batch B were all taken before the read after the clear");
    end
    if (request_output == 0 || request_output >= TILE_OUTPUT_BEATS) begin
      bench_fail($sformatf("clear_in_traffic: the clear was requested at output beat %0d, outside the drain of batch A",
                           request_output));
    end
    $display("%0.3f ns: clear between raw beats %0d and %0d at output beat %0d, acknowledged %0d cycles after its request",
             $realtime, request_position, acknowledge_position, request_output, clear_cycles);

    while (!u_sink.done()) begin
      @(posedge clk);
    end
    expected_count = 1;
    expect_state(1'b0, 1'b1, "clear_in_traffic, STATUS after batch B");
    @(posedge clk);
    u_sink.ready_percent = 100;
  endtask

  // Phase grid. Slot s makes its access at slot_zero_ps + s * slot_step_ps, a
  // falling reg_clk edge. The step is a whole number of reg_clk cycles within
  // SLOT_DRIFT_LIMIT_PS of a whole number of clk cycles, so every slot meets
  // the clk edges at nearly the same phase. Slot 0 is chosen so that no
  // reg_clk edge of the crossing comes near a clk edge in any slot, and the
  // core then carries out the access the same number of clk cycles after the
  // request in every slot, whatever the stages of the crossing.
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
      bench_fail("no slot step of the sweep keeps the phase");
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
        for (int index = 0; index < SWEEP_SLOTS; index++) begin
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
      bench_fail("no start of the sweep keeps its reg_clk edges away from the clk edges");
    end
    slot_zero_ps = candidate;
    slot = -1;
    $display("sweep slots every %0d reg_clk cycles (%0d ps a slot against the clk edges), slot 0 at %0.3f ns",
             slot_step_ps / REG_PERIOD_PS, slot_drift_ps, slot_zero_ps / 1000.0);
  endtask

  // One trial in the next slot: the last raw beat of tile 0 is taken OFFSET
  // clk cycles after the first clk edge that follows the access's request,
  // and the access is a bit 2 clear or a STATUS read. The other beats of the
  // tile were loaded by the trial before. Returns what the read returned, or
  // STATUS read after the clear and the completion.
  task automatic sweep_trial(input int offset, input bit clear, output logic [31:0] status);
    longint request_ps;
    longint beat_ps;
    longint last_beat_cycle;
    logic [31:0] data;
    data = '0;
    last_beat_cycle = 0;
    slot++;
    if (slot >= SWEEP_SLOTS) begin
      bench_fail("clear_meeting_completion: the sweep ran out of slots of its phase grid");
    end
    request_ps = slot_zero_ps + slot * slot_step_ps;
    beat_ps = next_rise_ps(request_ps) + offset * clk_period_ps;
    if (beat_ps - clk_period_ps <= now_ps() ||
        beat_ps < previous_beat_ps + (batch_latency + 2 * TILE_OUTPUT_BEATS + TRIAL_MARGIN_CYCLES) * clk_period_ps) begin
      bench_fail($sformatf("clear_meeting_completion: the trial at offset %0d is planned too early", offset));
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
          bench_fail($sformatf("clear_meeting_completion: the last raw beat was not taken at %0.3f ns", beat_ps / 1000.0));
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
          bench_fail("clear_meeting_completion: an access missed its falling reg_clk edge");
        end
        u_host.drive_time = $realtime;
        if (clear) begin
          u_host.write(ERROR_CLEAR, CLEAR_COUNT);
        end else begin
          u_host.read(STATUS, data);
        end
      end
    join
    previous_beat_ps = beat_ps;

    // Every trial must meet the same engine
    if (u_sink.beat_cycle[0] - last_beat_cycle != longint'(batch_latency)) begin
      bench_fail($sformatf("clear_meeting_completion: offset %0d gave its first output beat %0d cycles after the last raw beat, not %0d",
                           offset, u_sink.beat_cycle[0] - last_beat_cycle, batch_latency));
    end
    if (clear) begin
      u_host.read(STATUS, data);
    end
    status = data;
  endtask

  // Missed is 1 if the read returned the count from before the completion,
  // with busy at 1 if the batch had started. Busy is the bit read.
  task automatic read_trial(input int offset, output bit missed, output bit busy);
    logic [31:0] data;
    int count_before;
    string relation;
    count_before = expected_count;
    sweep_trial(offset, 1'b0, data);
    if (data === status_word(count_before, 1'b1) || data === status_word(count_before, 1'b0)) begin
      missed = 1;
      relation = "before";
    end else if (data === status_word(count_before + 1, 1'b0)) begin
      missed = 0;
      relation = "after";
    end else begin
      bench_fail($sformatf("clear_meeting_completion: a STATUS read at offset %0d returned %08h, and the count stood at %0d before the completion",
                           offset, data, count_before));
    end
    busy = data[STATUS_BUSY];
    expected_count = count_before + 1;
    $display("%0.3f ns: slot %0d, STATUS read at offset %0d returned %08h, from %s the completion",
             $realtime, slot, offset, data, relation);
  endtask

  task automatic clear_trial(input int offset, input int count, input string relation);
    logic [31:0] data;
    expected_count = count;
    sweep_trial(offset, 1'b1, data);
    if (data !== status_word(count, 1'b0)) begin
      bench_fail($sformatf("clear_meeting_completion: a completion %s the clear's cycle left STATUS %08h, expected %08h",
                           relation, data, status_word(count, 1'b0)));
    end
    $display("%0.3f ns: slot %0d, clear at offset %0d, the completion %s its cycle: count %0d, wrapped bit 0",
             $realtime, slot, offset, relation, count);
  endtask

  // A completion swept against an access one clk cycle at a time, by moving
  // the last raw beat of a lone tile. STATUS reads find the offset SAME at
  // which the completion falls in the cycle of the access: the read there
  // returns the count and busy from before it, and the read one offset lower
  // those from after it. At the low end of the range the first output beat
  // comes before the request, and at the high end the last raw beat comes
  // after the acknowledge. Bit 2 clears then meet the completion one cycle
  // before their own cycle, in it and one cycle after it. This rests on the
  // core carrying out a read and a write in the same cycle of the crossing,
  // which the Interface page does not state. A clear that acted a cycle later
  // than a read would look like a clear that wins its cycle.
  task automatic clear_meeting_completion();
    int low;
    int high;
    int middle;
    int same;
    bit missed;
    bit busy;
    bit same_busy;
    part("clear_meeting_completion");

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
      bench_fail($sformatf("clear_meeting_completion: a read at offset %0d, the low end, did not see the completion", low));
    end
    read_trial(high, missed, busy);
    if (!missed) begin
      bench_fail($sformatf("clear_meeting_completion: a read at offset %0d, the high end, saw the completion", high));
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

    // Busy falls at the edge that counts the completion, so the read in the
    // completion's cycle sees busy at 1, as does the read a cycle before it
    if (!same_busy) begin
      bench_fail($sformatf("clear_meeting_completion: the read at offset %0d returned the count from before the completion with busy at 0",
                           same));
    end
    read_trial(same + 1, missed, busy);
    if (!missed || !busy) begin
      bench_fail($sformatf("clear_meeting_completion: a read at offset %0d, a cycle before the completion, saw it or returned busy at 0",
                           same + 1));
    end

    clear_trial(same - 1, 0, "one cycle before");
    clear_trial(same, 1, "in");
    clear_trial(same + 1, 1, "one cycle after");
    $display("%0.3f ns: in %0d trials the completion fell in the access's cycle at offset %0d", $realtime, slot + 1, same);

    // The last trial loaded a tile, which now runs as a batch
    @(posedge clk);
    u_sink.expected_index = 0;
    u_source.start(TILE_BEATS - 1, TILE_BEATS, 0);
    while (u_sink.expected_index < TILE_OUTPUT_BEATS) begin
      @(posedge clk);
    end
    expected_count++;
    expect_state(1'b0, 1'b1, "clear_meeting_completion, after the sweep");
  endtask

  // Every ERROR_CLEAR value from 0 to 7 with the error bit, the framing
  // record and the count all set before the write. Odd values also carry
  // every bit that has no field.
  task automatic clear_combinations();
    logic [31:0] value;
    string what;
    part("clear_combinations");
    for (int bits = 0; bits < 8; bits++) begin
      value = {(bits % 2 == 1) ? 29'h1FFF_FFFF : 29'd0, 3'(bits)};
      what = $sformatf("clear_combinations, ERROR_CLEAR %08h", value);
      set_every_field(what);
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
      end
      expect_state(1'b0, 1'b1, {what, ", after the write"});
    end
  endtask

  // All ones, bit 2 among them, written to every index but ERROR_CLEAR's.
  // The engine is idle, so the bank write takes word 1023, which the program
  // does not use, and CONTROL keeps run at 1.
  task automatic other_indexes();
    part("other_indexes");
    set_every_field("other_indexes");
    for (int index = 0; index < 256; index++) begin
      if (8'(index) != ERROR_CLEAR) begin
        u_host.write(8'(index), 32'hFFFF_FFFF);
      end
      if (index % 16 == 15) begin
        expect_state(1'b0, 1'b1, $sformatf("other_indexes, after writes to indexes %02h to %02h", index - 15, index));
      end
    end
  endtask

  // A register reset at its minimum length in each cycle of a STATUS read,
  // with every field set, and the fields read whole in the first access
  // after each
  task automatic register_resets_keep_count();
    logic [31:0] data;
    bit completed;
    int crossing;
    data = '0;
    completed = 0;
    part("register_resets");
    set_every_field("register_resets");
    u_host.read(STATUS, data);
    crossing = u_host.last_access_cycles;
    for (int k = 0; k <= crossing + 2; k++) begin
      fork
        u_host.access(1'b0, STATUS, 32'd0, data, completed);
        begin
          repeat (k) @(negedge reg_clk);
          reg_reset(REG_RESET_CYCLES);
        end
      join
      expect_state(1'b0, 1'b0, $sformatf("register_resets, first access after a register reset %0d cycles into a STATUS read", k));
    end
    expect_state(1'b0, 1'b1, "register_resets, after the last reset");
  endtask

  // A register reset in each cycle of a bit 2 clear leaves the clear carried
  // out or not. The host cannot tell, and clears again after a batch has
  // completed, which must leave the count at 0 in both cases. The first
  // access after the reset tells the bench which case it was, and the clear
  // must have been carried out twice at least once.
  task automatic clear_twice();
    logic [31:0] data;
    bit completed;
    int crossing;
    int count_before;
    int carried;
    int lost;
    string what;
    data = '0;
    completed = 0;
    carried = 0;
    lost = 0;
    part("clear_twice");
    u_host.write(ERROR_CLEAR, CLEAR_COUNT);
    crossing = u_host.last_access_cycles;
    expected_count = 0;
    for (int k = 0; k <= crossing + 2; k++) begin
      what = $sformatf("clear_twice, register reset %0d cycles into the clear", k);
      lone_batch(1'b0, what);
      count_before = expected_count;
      fork
        u_host.access(1'b1, ERROR_CLEAR, CLEAR_COUNT, data, completed);
        begin
          repeat (k) @(negedge reg_clk);
          reg_reset(REG_RESET_CYCLES);
        end
      join

      // First access after the reset
      u_host.read(STATUS, data);
      if (data === status_word(0, 1'b0)) begin
        carried++;
        expected_count = 0;
      end else if (data === status_word(count_before, 1'b0) && !completed) begin
        lost++;
      end else begin
        bench_fail($sformatf("%s: STATUS %08h in the first access after the reset, acknowledge %0b, count %0d before",
                             what, data, completed, count_before));
      end

      lone_batch(1'b0, what);
      expect_state(1'b0, 1'b0, {what, ", after the completion between the clears"});
      u_host.write(ERROR_CLEAR, CLEAR_COUNT);
      expected_count = 0;
      expect_state(1'b0, 1'b0, {what, ", after the second clear"});
    end
    $display("%0.3f ns: register reset in a bit 2 clear: carried out %0d times, lost %0d times", $realtime, carried, lost);
    if (carried == 0) begin
      bench_fail("clear_twice: no clear cut by a register reset was carried out");
    end
  endtask

  // A core reset at its minimum length while a batch computes, with every
  // field set, then counting again from 0
  task automatic core_reset_clears();
    int received;
    part("core_reset");
    set_every_field("core_reset");
    @(posedge clk);
    u_sink.expected_index = 0;
    u_source.start(0, TILE_BEATS, 0);
    while (!u_source.done()) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    expect_state(1'b1, 1'b0, "core_reset, STATUS while the batch before the reset computes");
    received = u_sink.received;
    core_reset(CORE_RESET_CYCLES, 0.3);
    expected_count = 0;
    expected_error = 0;
    expected_framing = 0;
    expected_breaks = 0;
    expected_run = 0;
    expect_state(1'b0, 1'b1, "core_reset, first access after the reset");

    u_host.write(CONTROL, 32'd1);
    expected_run = 1;
    lone_batch(1'b0, "core_reset, first batch after the reset");
    if (u_sink.received != received + TILE_OUTPUT_BEATS) begin
      bench_fail("core_reset: output beats of the batch cut by the reset came out");
    end
    expect_state(1'b0, 1'b1, "core_reset, STATUS after the first batch after the reset");
  endtask

  // Parts in order. Both resets come at their minimum lengths from time 0,
  // where the simulator's random start state stands in for power-up.
  task automatic test_batch_count();
    part("power_on");
    power_on_reset(CORE_RESET_CYCLES, REG_RESET_CYCLES);
    expect_state(1'b0, 1'b1, "power_on, first access after both resets from time 0");

    u_sink.ready_percent = 100;
    load_case("head_only");
    load_program("head_only");
    batch_spare = spare_word();
    u_host.write(CONTROL, 32'd1);
    expected_run = 1;

    clear_in_traffic();
    clear_meeting_completion();
    clear_combinations();
    other_indexes();
    register_resets_keep_count();
    clear_twice();
    core_reset_clears();
  endtask
