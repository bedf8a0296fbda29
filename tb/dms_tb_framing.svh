  // Framing-break runs of dms_tb, included into the module

  localparam logic [7:0] FRAMING_BREAKS = 8'h06;
  localparam int STATUS_FRAMING = 3;
  localparam logic [31:0] FRAMING_MASK = 32'h0000_000A;

  // steps.hex: ten words a step, ended by a step of all ones
  localparam int STEP_WORDS = 10;
  localparam int STEP_LIMIT = 64;
  localparam logic [31:0] STEP_END = 32'hFFFF_FFFF;

  // Step actions
  localparam logic [31:0] STEP_READS = 32'd1;
  localparam logic [31:0] STEP_BUSY_WRITE = 32'd2;
  localparam logic [31:0] STEP_CLEAR = 32'd4;
  localparam logic [31:0] STEP_RACE = 32'd8;
  localparam logic [31:0] STEP_CLEAR_DURING = 32'd16;
  localparam logic [31:0] STEP_CORE_RESET = 32'd32;
  localparam logic [31:0] STEP_REGISTER_RESETS = 32'd64;
  localparam logic [31:0] STEP_BOTH_RESETS = 32'd128;
  localparam logic [31:0] STEP_COUNT_WRITE = 32'd256;

  // The race sweep offers its break from 0 to RACE_OFFSETS - 1 clk cycles
  // after the clear's request rises, which covers the whole crossing
  localparam int RACE_OFFSETS = 16;

  // Cycles for a beat taken by the port to reach the count
  localparam int BREAK_SETTLE_CYCLES = 16;

  typedef struct {
    int start;
    int stop;
    int passes;
    logic [31:0] action;
    logic [31:0] clear;
    int count;
    bit framing;
    int count_after;
    bit framing_after;
    int at;
  } framing_step_t;

  logic [31:0] step_words [0:STEP_WORDS*STEP_LIMIT-1];
  int step_count = 0;
  bit error_expected = 0;
  bit streaming = 0;
  int spare_address = 0;

  task automatic load_steps(input string name);
    string path;
    path = {case_directory(name), "/steps.hex"};
    for (int i = 0; i < STEP_WORDS * STEP_LIMIT; i++) begin
      step_words[i] = STEP_END;
    end
    $readmemh(path, step_words);
    step_count = 0;
    while (step_count < STEP_LIMIT && step_words[STEP_WORDS * step_count] !== STEP_END) begin
      step_count++;
    end
    if (step_count == 0) begin
      bench_fail({path, " is missing or has no step"});
    end
    $display("%s: %0d steps", path, step_count);
  endtask

  function automatic framing_step_t step_at(input int index);
    framing_step_t step;
    int base;
    base = STEP_WORDS * index;
    step.start = int'(step_words[base]);
    step.stop = int'(step_words[base + 1]);
    step.passes = int'(step_words[base + 2]);
    step.action = step_words[base + 3];
    step.clear = step_words[base + 4];
    step.count = int'(step_words[base + 5]);
    step.framing = step_words[base + 6][0];
    step.count_after = int'(step_words[base + 7]);
    step.framing_after = step_words[base + 8][0];
    step.at = int'(step_words[base + 9]);
    return step;
  endfunction

  // The count, the framing bit and the error bit, read with no beat in flight
  task automatic expect_framing(input int count, input bit framing, input string what);
    u_host.expect_read(FRAMING_BREAKS, 32'(count), '1, what);
    u_host.expect_read(STATUS, {28'd0, framing, 1'b0, error_expected, 1'b0}, FRAMING_MASK, what);
  endtask

  // Call at a rising clk edge
  task automatic stream_segment(input int start, input int stop, input int passes);
    for (int pass = 0; pass < passes && start < stop; pass++) begin
      u_source.start(start, stop, 0);
      while (!u_source.done()) begin
        @(posedge clk);
      end
    end
    repeat (BREAK_SETTLE_CYCLES) @(posedge clk);
  endtask

  // Reads during traffic never fall below the count before the segment, never
  // go back and never pass the count after it
  task automatic read_while_streaming(input int low, input int high, input string what);
    logic [31:0] data;
    int reads;
    reads = 0;
    while (streaming) begin
      u_host.read(FRAMING_BREAKS, data);
      if (int'(data) < low || int'(data) > high) begin
        bench_fail($sformatf("%s: FRAMING_BREAKS read %08h during traffic, expected %04h to %04h", what, data, low, high));
      end
      low = int'(data);
      reads++;
    end
    $display("%0.3f ns: %s, %0d reads during traffic, last %04h", $realtime, what, reads, low);
  endtask

  // The staging word is loaded before the segment, so only the bank write's
  // own crossing has to fall inside the batch
  task automatic write_while_busy(input string what);
    u_host.wait_status(STATUS_BUSY, 1'b1, 5000, what);
    u_host.write(BANK_WRITE, 32'(spare_address));
    error_expected = 1;
    u_host.expect_read(STATUS, 32'h2, 32'h2, {what, ", error bit after a bank write while busy"});
  endtask

  // The clear and a single break cannot be aimed at the same clk cycle from
  // the ports, so the break is swept across the crossing one cycle at a time
  // and falls before the clear, in its cycle and after it. Each outcome must
  // be a count of 0 with the bit clear or a count of 1 with the bit set, and
  // both must occur.
  task automatic clear_race(input framing_step_t step, input string what);
    logic [31:0] count;
    logic [31:0] status;
    int cleared;
    int counted;
    cleared = 0;
    counted = 0;
    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      fork
        u_host.write(ERROR_CLEAR, step.clear);
        begin
          @(posedge clk);
          while (reg_req !== 1'b1) begin
            @(posedge clk);
          end
          repeat (offset) @(posedge clk);
          stream_segment(step.start, step.stop, 1);
        end
      join
      u_host.read(FRAMING_BREAKS, count);
      u_host.read(STATUS, status);
      if (count == 32'd0 && !status[STATUS_FRAMING]) begin
        cleared++;
      end else if (count == 32'(step.count) && status[STATUS_FRAMING]) begin
        counted++;
      end else begin
        bench_fail($sformatf("%s: break %0d cycles after the clear's request leaves FRAMING_BREAKS %08h, STATUS %08h",
                             what, offset, count, status));
      end
    end
    $display("%0.3f ns: %s, the break was cleared %0d times and counted %0d times", $realtime, what, cleared, counted);
    if (cleared == 0 || counted == 0) begin
      bench_fail({what, ": the sweep did not reach across the clear"});
    end
  endtask

  // A clear inside a stream of one-beat breaks. The count after it must
  // take every break after the acknowledge and none before the request.
  task automatic clear_during_breaks(input framing_step_t step, input string what);
    int beats;
    int at_request;
    int at_acknowledge;
    logic [31:0] count;
    beats = step.stop - step.start;
    at_request = -1;
    at_acknowledge = -1;
    @(posedge clk);
    fork
      stream_segment(step.start, step.stop, 1);
      begin
        while (u_source.pass_accepted < beats / 4) begin
          @(posedge clk);
        end
        fork
          u_host.write(ERROR_CLEAR, step.clear);
          begin
            while (reg_req !== 1'b1) begin
              @(posedge clk);
            end
            at_request = u_source.pass_accepted;
            while (reg_ack !== 1'b1) begin
              @(posedge clk);
            end
            at_acknowledge = u_source.pass_accepted;
          end
        join
      end
    join
    if (at_acknowledge >= beats) begin
      bench_fail({what, ": the stream ended before the clear was acknowledged"});
    end
    u_host.read(FRAMING_BREAKS, count);
    if (int'(count) > beats - at_request || int'(count) < beats - at_acknowledge) begin
      bench_fail($sformatf("%s: FRAMING_BREAKS %0d after a clear between beats %0d and %0d of %0d",
                           what, count, at_request, at_acknowledge, beats));
    end
    u_host.expect_read(STATUS, 32'h8, 32'h8, {what, ", framing bit after breaks that follow a clear"});
    $display("%0.3f ns: %s, %0d breaks counted after a clear between beats %0d and %0d of %0d",
             $realtime, what, count, at_request, at_acknowledge, beats);
  endtask

  task automatic core_reset_in_segment(input framing_step_t step, input string what);
    @(posedge clk);
    fork
      stream_segment(step.start, step.stop, 1);
      begin
        while (u_source.pass_accepted < step.at) begin
          @(posedge clk);
        end
        core_reset(CORE_RESET_CYCLES, 0.3);
        error_expected = 0;
        expect_framing(0, 1'b0, {what, ", first access after a core reset in traffic"});
      end
    join
  endtask

  // A register reset in each cycle of a FRAMING_BREAKS read, and the count
  // the same in the first access after each
  task automatic register_resets(input framing_step_t step, input string what);
    logic [31:0] data;
    bit completed;
    int crossing;
    u_host.read(FRAMING_BREAKS, data);
    crossing = u_host.last_access_cycles;
    for (int k = 0; k <= crossing + 2; k++) begin
      fork
        u_host.access(1'b0, FRAMING_BREAKS, 32'd0, data, completed);
        begin
          repeat (k) @(negedge reg_clk);
          reg_reset(REG_RESET_CYCLES);
        end
      join
      expect_framing(step.count, step.framing, $sformatf("%s, first access after a register reset %0d cycles into a read", what, k));
    end
  endtask

  task automatic run_steps(input string name);
    framing_step_t step;
    string what;
    int previous_count;
    load_steps(name);
    previous_count = 0;
    for (int index = 0; index < step_count; index++) begin
      step = step_at(index);
      what = $sformatf("%s step %0d", name, index);
      if (step.stop < step.start || step.stop > u_source.beat_count) begin
        bench_fail($sformatf("%s: beats %0d to %0d are not in raw.hex", what, step.start, step.stop));
      end

      // Segment
      @(posedge clk);
      if (step.action & STEP_CLEAR_DURING) begin
        clear_during_breaks(step, what);
      end else if (step.action & STEP_CORE_RESET) begin
        core_reset_in_segment(step, what);
        expect_framing(step.count, step.framing, what);
      end else begin
        streaming = 1;
        fork
          begin
            stream_segment(step.start, step.stop, step.passes);
            streaming = 0;
          end
          begin
            if (step.action & STEP_READS) begin
              read_while_streaming(previous_count, step.count, what);
            end
          end
          begin
            if (step.action & STEP_BUSY_WRITE) begin
              write_while_busy(what);
            end
          end
        join
        expect_framing(step.count, step.framing, what);
      end

      // Race
      if (step.action & STEP_RACE) begin
        clear_race(step, what);
      end

      // Clear or resets after the segment
      if (step.action & STEP_CLEAR) begin
        u_host.write(ERROR_CLEAR, step.clear);
        if (step.clear[0]) begin
          error_expected = 0;
        end
      end
      if (step.action & STEP_COUNT_WRITE) begin
        u_host.write(FRAMING_BREAKS, step.clear);
      end
      if (step.action & STEP_REGISTER_RESETS) begin
        register_resets(step, what);
      end
      if (step.action & STEP_BOTH_RESETS) begin
        fork
          core_reset(CORE_RESET_CYCLES, 0.0);
          reg_reset(REG_RESET_CYCLES);
        join
        error_expected = 0;
      end
      if (step.action & (STEP_CLEAR | STEP_COUNT_WRITE | STEP_BOTH_RESETS)) begin
        expect_framing(step.count_after, step.framing_after, {what, ", after the write or resets"});
      end
      previous_count = step.count_after;
    end
  endtask

  // Resets first, from the minimum-length resets at time 0, then the count
  // with a program running
  task automatic test_framing_count();
    power_on_reset(CORE_RESET_CYCLES, REG_RESET_CYCLES);
    expect_framing(0, 1'b0, "first access after both resets from time 0");
    u_sink.ready_percent = 100;
    load_case("framing_resets");
    run_steps("framing_resets");

    load_case("framing_breaks");
    load_program("framing_breaks");
    spare_address = spare_word();
    u_host.stage(make_word(3, 0));
    u_host.write(CONTROL, 32'd1);
    batches_since_reset += u_source.batch_count;
    run_steps("framing_breaks");
    finish_frames("framing_breaks");
  endtask

  task automatic test_framing_saturation();
    power_on_reset(20, 5);
    u_sink.ready_percent = 100;
    load_case("framing_saturation");
    run_steps("framing_saturation");
  endtask
