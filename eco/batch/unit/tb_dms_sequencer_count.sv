// Unit testbench of the batch count, its clear and its wrapped bit in dms_sequencer
module tb_dms_sequencer_count;
  import dms_pkg::*;

  localparam int COMPLETION_LIMIT = 1000;
  localparam int DRAIN_CYCLES = 6;
  localparam int BEATS_PER_BATCH = 3;
  localparam int REPORT_LIMIT = 20;
  localparam longint CYCLE_LIMIT = 40_000_000;

  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         run = 1'b1;
  logic         batch_valid;
  logic         batch_buffer = 1'b0;
  logic [3:0]   batch_tile_count = 4'd1;
  logic         batch_frame_end = 1'b0;
  logic         batch_take;
  logic         buffer_free;
  logic         buffer_free_index;
  logic         command_request;
  logic [3:0]   command_code;
  logic         command_grant;
  logic         merge_drained;
  logic         results_ready;
  logic [3:0]   results_tile_count;
  logic         results_frame_end;
  logic         busy;
  logic [15:0]  batch_count;
  logic         count_wrapped;
  logic         count_clear = 1'b0;
  logic         host_bank_enable = 1'b0;
  logic         host_bank_write = 1'b0;
  logic [9:0]   host_bank_address = 10'd0;
  logic [255:0] host_bank_write_data = '0;
  logic [255:0] bank_word;
  logic [3:0]   bank_enable;
  logic         bank_write;
  logic [7:0]   bank_address;
  logic [255:0] bank_write_data;
  logic [3:0][255:0] bank_read_data;
  logic         weight_valid;
  logic [1:0]   weight_kind;
  logic [127:0] weight_data;

  int errors = 0;
  longint cycles = 0;
  int completions = 0;

  dms_sequencer dut (.*);

  // The bench drives at falling edges and checks at rising edges
  always #5 clk = ~clk;

  task automatic fail(input string what);
    errors++;
    if (errors <= REPORT_LIMIT) $display("SEQUENCER_COUNT FAIL: %s", what);
    if (errors == REPORT_LIMIT) $display("further failures are counted only");
  endtask

  always @(posedge clk) begin
    if (cycles == CYCLE_LIMIT) begin
      $display("SEQUENCER_COUNT FAIL: time-out after %0d cycles", cycles);
      $fatal(1);
    end
  end

  // Weight banks, word a in bank a[9:8] at row a[7:0]
  logic [255:0] bank_memory [4][256];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_enable[bank]) begin
        if (bank_write) bank_memory[bank][bank_address] <= bank_write_data;
        bank_read_data[bank] <= bank_memory[bank][bank_address];
      end
    end
  end

  // One head layer with one scale beat and one weight beat at a single position,
  // the shortest batch that the sequencer walks
  task automatic load_program();
    layer_descriptor_t descriptor;
    sequence_fields_t fields;

    descriptor = '0;
    descriptor.head = 1'b1;
    descriptor.window_size = 5'd1;
    descriptor.out_groups = 3'd1;
    descriptor.destination = DST_OUTPUT;
    descriptor.source_channels = 6'd2;
    fields = '0;
    fields.scale_beat = 11'd0;
    fields.weight_beat = 11'd1;
    fields.last_layer = 1'b1;
    bank_memory[DESCRIPTOR_BASE[9:8]][DESCRIPTOR_BASE[7:0]] = {fields, descriptor};
    bank_memory[0][0] = {{8{16'hB0B0}}, {8{16'h5CA1}}};
  endtask

  // Closed batches from the dispatcher, offered while offering is set
  logic offering = 1'b0;
  assign batch_valid = offering;

  always_ff @(posedge clk) begin
    if (batch_take) begin
      batch_buffer <= !batch_buffer;
      batch_tile_count <= batch_tile_count == 4'd15 ? 4'd1 : batch_tile_count + 4'd1;
      batch_frame_end <= !batch_frame_end;
    end
  end

  // Command grant after 0, 1 or 2 cycles of request, in turn
  int grant_wait = 0;
  int request_cycles = 0;
  assign command_grant = command_request && request_cycles >= grant_wait;

  always_ff @(posedge clk) begin
    request_cycles <= command_request && !command_grant ? request_cycles + 1 : 0;
    if (command_grant) grant_wait <= (grant_wait + 1) % 3;
  end

  // Output merge: busy for a few cycles after each batch, or held by the bench
  int drain_left = 0;
  logic merge_hold = 1'b0;
  assign merge_drained = drain_left == 0 && !merge_hold;

  always_ff @(posedge clk) begin
    if (results_ready) drain_left <= DRAIN_CYCLES;
    else if (drain_left > 0) drain_left <= drain_left - 1;
  end

  // Weight beats of the batch in flight
  int beats = 0;

  always_ff @(posedge clk) begin
    if (batch_take) beats <= 0;
    else if (weight_valid) beats <= beats + 1;
  end

  // Reference of the count in every cycle. A batch completes in the last cycle
  // with busy high. The count and the wrapped bit seen in a cycle follow from
  // those of the cycle before and that cycle's reset, clear and completion.
  logic        model_on = 1'b0;
  logic [15:0] model_count;
  logic        model_wrapped;
  logic        last_reset_n = 1'b1;
  logic        last_clear = 1'b0;
  logic        last_busy = 1'b0;
  logic        last_ready = 1'b0;

  always @(posedge clk) begin
    logic done;

    cycles++;
    done = last_reset_n && last_busy && !busy;
    if (model_on && done != (last_reset_n && last_busy && last_ready))
      fail($sformatf("cycle %0d: busy fell %b, results ready %b", cycles, done, last_ready));
    if (done) completions++;

    if (!last_reset_n) begin
      model_on = 1'b1;
      model_count = 16'd0;
      model_wrapped = 1'b0;
    end else if (last_clear) begin
      model_count = {15'd0, done};
      model_wrapped = 1'b0;
    end else if (done) begin
      if (model_count == 16'hFFFF) model_wrapped = 1'b1;
      model_count++;
    end

    // Follow the sequencer after a mismatch, so that each divergence is counted once
    if (model_on && (batch_count !== model_count || count_wrapped !== model_wrapped)) begin
      fail($sformatf("cycle %0d: count 0x%04h wrapped %b, reference 0x%04h %b",
                     cycles, batch_count, count_wrapped, model_count, model_wrapped));
      model_count = batch_count;
      model_wrapped = count_wrapped;
    end
    if (done && beats != BEATS_PER_BATCH)
      fail($sformatf("cycle %0d: batch of %0d weight beats", cycles, beats));

    last_reset_n = reset_n;
    last_clear = count_clear;
    last_busy = busy;
    last_ready = results_ready;
  end

  task automatic expect_count(input string when, input logic [15:0] count, input logic wrapped);
    if (batch_count !== count || count_wrapped !== wrapped)
      fail($sformatf("%s: count 0x%04h wrapped %b, expected 0x%04h %b",
                     when, batch_count, count_wrapped, count, wrapped));
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    reset_n = 1'b0;
    repeat (length) @(negedge clk);
    reset_n = 1'b1;
  endtask

  task automatic clear();
    @(negedge clk);
    count_clear = 1'b1;
    @(negedge clk);
    count_clear = 1'b0;
  endtask

  // Wait for the cycle in which a batch completes, then drive the given clear
  // and reset in that cycle alone. Returns at the falling edge after it.
  task automatic complete(input string when, input logic with_clear = 1'b0, input logic with_reset = 1'b0);
    int waited = 0;

    while (!(busy && results_ready) && waited < COMPLETION_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!(busy && results_ready)) begin
      fail($sformatf("%s: no completion in %0d cycles", when, COMPLETION_LIMIT));
      $display("SEQUENCER_COUNT FAIL: stopped");
      $fatal(1);
    end
    count_clear = with_clear;
    reset_n = !with_reset;
    @(negedge clk);
    count_clear = 1'b0;
    reset_n = 1'b1;
  endtask

  // Completions with the count checked after each one
  task automatic count_up(input string when, input int count, inout logic [15:0] expected, inout logic wrapped);
    for (int index = 0; index < count; index++) begin
      complete(when);
      if (expected == 16'hFFFF) wrapped = 1'b1;
      expected++;
      expect_count($sformatf("%s, completion %0d", when, index + 1), expected, wrapped);
    end
  endtask

  task automatic stop_batches();
    offering = 1'b0;
    while (busy) @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  task automatic start_batches();
    @(negedge clk);
    offering = 1'b1;
  endtask

  // Hold the batch in flight at its end, after its last weight beat, until the
  // merge is released. Returns at a falling edge with the batch waiting.
  task automatic hold_at_end(input string when);
    while (!(busy && beats == BEATS_PER_BATCH)) @(negedge clk);
    merge_hold = 1'b1;
    repeat (END_GAP + 8) @(negedge clk);
    if (!busy) fail($sformatf("%s: batch ended while the merge was held", when));
  endtask

  task automatic release_merge(input string when);
    merge_hold = 1'b0;
    #1;
    if (!(busy && results_ready)) fail($sformatf("%s: batch was not waiting at its end", when));
  endtask

  initial begin
    logic [15:0] expected;
    logic wrapped;
    longint start;

    load_program();
    core_reset(16);
    expect_count("after reset", 16'd0, 1'b0);
    start_batches();

    // First completions
    expected = 16'd0;
    wrapped = 1'b0;
    count_up("first batches", 3, expected, wrapped);

    // Clear alone, between batches and within a batch
    stop_batches();
    clear();
    expect_count("clear between batches", 16'd0, 1'b0);
    repeat (20) @(negedge clk);
    expect_count("idle after a clear", 16'd0, 1'b0);
    start_batches();
    while (!busy) @(negedge clk);
    repeat (10) @(negedge clk);
    clear();
    expect_count("clear within a batch", 16'd0, 1'b0);
    complete("completion after a clear within its batch");
    expect_count("completion after a clear within its batch", 16'd1, 1'b0);

    // Clear and completion in the same cycle
    expected = 16'd1;
    count_up("batches before a meeting clear", 4, expected, wrapped);
    complete("clear in the completion cycle at 0x0005", 1'b1);
    expect_count("clear in the completion cycle at 0x0005", 16'd1, 1'b0);

    // Clear in the cycle before a completion and in the cycle after one
    expected = 16'd1;
    count_up("batches before a neighbouring clear", 2, expected, wrapped);
    hold_at_end("clear before a completion");
    count_clear = 1'b1;
    @(negedge clk);
    count_clear = 1'b0;
    expect_count("clear in the cycle before a completion", 16'd0, 1'b0);
    release_merge("clear before a completion");
    complete("completion after a clear in the cycle before");
    expect_count("completion after a clear in the cycle before", 16'd1, 1'b0);
    complete("completion before a clear in the cycle after");
    expect_count("completion before a clear in the cycle after", 16'd2, 1'b0);
    count_clear = 1'b1;
    @(negedge clk);
    count_clear = 1'b0;
    expect_count("clear in the cycle after a completion", 16'd0, 1'b0);

    // A clear carried out twice with a completion between
    expected = 16'd0;
    count_up("batches before a repeated clear", 2, expected, wrapped);
    clear();
    complete("completion between two clears");
    expect_count("completion between two clears", 16'd1, 1'b0);
    clear();
    expect_count("second of two clears", 16'd0, 1'b0);

    // Up to 0xFFFF, then a clear meeting the completion there
    start = cycles;
    expected = 16'd0;
    count_up("count to 0xFFFF", 65535, expected, wrapped);
    expect_count("count at 0xFFFF", 16'hFFFF, 1'b0);
    complete("clear in the completion cycle at 0xFFFF", 1'b1);
    expect_count("clear in the completion cycle at 0xFFFF", 16'd1, 1'b0);
    $display("65536 batches in %0d cycles", cycles - start);

    // First wrap, further completions, and the bit held while idle
    expected = 16'd1;
    count_up("count to the first wrap", 65534, expected, wrapped);
    expect_count("count before the first wrap", 16'hFFFF, 1'b0);
    count_up("first wrap", 1, expected, wrapped);
    expect_count("first wrap", 16'd0, 1'b1);
    count_up("completions after the first wrap", 20, expected, wrapped);
    expect_count("completions after the first wrap", 16'd20, 1'b1);
    stop_batches();
    repeat (200) @(negedge clk);
    expect_count("idle after the first wrap", 16'd20, 1'b1);

    // Clear alone while wrapped
    clear();
    expect_count("clear while wrapped", 16'd0, 1'b0);
    start_batches();

    // Second wrap, then a clear meeting a completion while wrapped
    expected = 16'd0;
    wrapped = 1'b0;
    count_up("count to the second wrap", 65536, expected, wrapped);
    expect_count("second wrap", 16'd0, 1'b1);
    count_up("completions after the second wrap", 5, expected, wrapped);
    complete("clear in a completion cycle while wrapped", 1'b1);
    expect_count("clear in a completion cycle while wrapped", 16'd1, 1'b0);

    // Third wrap, then a core reset in a completion cycle while wrapped
    expected = 16'd1;
    wrapped = 1'b0;
    count_up("count to the third wrap", 65535, expected, wrapped);
    expect_count("third wrap", 16'd0, 1'b1);
    count_up("completions after the third wrap", 3, expected, wrapped);
    complete("core reset in a completion cycle while wrapped", 1'b0, 1'b1);
    expect_count("core reset in a completion cycle while wrapped", 16'd0, 1'b0);

    // Core reset meeting a clear, and meeting a clear and a completion
    expected = 16'd0;
    wrapped = 1'b0;
    count_up("batches before a reset with a clear", 3, expected, wrapped);
    while (!busy) @(negedge clk);
    repeat (10) @(negedge clk);
    reset_n = 1'b0;
    count_clear = 1'b1;
    @(negedge clk);
    reset_n = 1'b1;
    count_clear = 1'b0;
    expect_count("core reset and clear in the same cycle", 16'd0, 1'b0);
    expected = 16'd0;
    count_up("batches before a reset with a clear and a completion", 4, expected, wrapped);
    complete("core reset, clear and completion in the same cycle", 1'b1, 1'b1);
    expect_count("core reset, clear and completion in the same cycle", 16'd0, 1'b0);

    // Core reset of several cycles within a batch
    expected = 16'd0;
    count_up("batches before a long core reset", 6, expected, wrapped);
    while (!busy) @(negedge clk);
    repeat (30) @(negedge clk);
    core_reset(16);
    expect_count("core reset within a batch", 16'd0, 1'b0);
    expected = 16'd0;
    count_up("batches after a core reset", 2, expected, wrapped);

    stop_batches();
    $display("%0d completions in %0d cycles", completions, cycles);
    if (errors == 0) begin
      $display("SEQUENCER_COUNT PASS");
      $finish;
    end else begin
      $display("SEQUENCER_COUNT FAIL: %0d checks failed", errors);
      $fatal(1);
    end
  end

endmodule
