// Unit testbench of the framing record in dms_core_registers
module tb_dms_core_registers;
  import dms_pkg::*;

  localparam int NO_BREAK = -1;
  localparam int ACCESS_LIMIT = 64;

  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         request_level = 1'b0;
  logic         payload_write = 1'b0;
  logic [2:0]   payload_index = 3'd0;
  logic [9:0]   payload_data = 10'd0;
  logic [255:0] staging_word = '0;
  logic         acknowledge_level;
  logic [255:0] result_word;
  logic         run;
  logic         busy = 1'b0;
  logic [15:0]  batch_count = 16'h0000;
  logic         framing_break = 1'b0;
  logic         host_bank_enable;
  logic         host_bank_write;
  logic [9:0]   host_bank_address;
  logic [255:0] bank_word = '0;

  int errors = 0;
  int access_length;
  int execute_cycle;

  dms_core_registers dut (.*);

  // The bench drives and samples at falling edges only
  always #5 clk = ~clk;

  initial begin
    #10_000_000;
    $display("CORE_REGISTERS FAIL: time-out");
    $fatal(1);
  end

  task automatic fail(input string what);
    errors++;
    $display("CORE_REGISTERS FAIL: %s", what);
  endtask

  task automatic core_reset();
    @(negedge clk);
    reset_n = 1'b0;
    repeat (16) @(negedge clk);
    reset_n = 1'b1;
  endtask

  task automatic breaks(input int count);
    repeat (count) begin
      @(negedge clk);
      framing_break = 1'b1;
    end
    @(negedge clk);
    framing_break = 1'b0;
  endtask

  // One access through the crossing, with an optional one-cycle break. Cycle 0
  // is the cycle in which the request rises. The length is the cycle in which
  // the acknowledge is first seen.
  task automatic access(input logic write, input logic [7:0] index, input logic [9:0] data,
                        input int break_cycle, output logic [31:0] value, output int length);
    int cycle;

    @(negedge clk);
    payload_write = write;
    payload_index = index[2:0];
    payload_data = data;
    request_level = 1'b1;
    framing_break = break_cycle == 0;
    cycle = 0;

    forever begin
      @(negedge clk);
      cycle++;
      if (acknowledge_level || cycle == ACCESS_LIMIT) break;
      framing_break = cycle == break_cycle;
    end
    framing_break = 1'b0;
    value = result_word[31:0];
    length = cycle;
    if (!acknowledge_level) fail($sformatf("no acknowledge for index 0x%02h", index));
    if (break_cycle >= length) fail($sformatf("break at cycle %0d falls after the acknowledge", break_cycle));

    request_level = 1'b0;
    cycle = 0;
    while (acknowledge_level && cycle < ACCESS_LIMIT) begin
      @(negedge clk);
      cycle++;
    end
    if (acknowledge_level) fail($sformatf("acknowledge for index 0x%02h stays high", index));
  endtask

  task automatic register_write(input logic [7:0] index, input logic [9:0] data, input int break_cycle = NO_BREAK);
    logic [31:0] value;
    int length;
    access(1'b1, index, data, break_cycle, value, length);
  endtask

  task automatic register_read(input logic [7:0] index, output logic [31:0] value);
    int length;
    access(1'b0, index, 10'd0, NO_BREAK, value, length);
  endtask

  task automatic check_record(input string when, input logic framing, input logic [15:0] count);
    logic [31:0] status;
    logic [31:0] breaks_read;

    register_read(REG_STATUS, status);
    register_read(REG_FRAMING_BREAKS, breaks_read);
    if (status[3] !== framing) fail($sformatf("%s: framing bit %b, expected %b", when, status[3], framing));
    if (breaks_read !== {16'd0, count})
      fail($sformatf("%s: FRAMING_BREAKS 0x%0h, expected 0x%0h", when, breaks_read, count));
  endtask

  task automatic check_error(input string when, input logic error);
    logic [31:0] status;
    register_read(REG_STATUS, status);
    if (status[1] !== error) fail($sformatf("%s: error bit %b, expected %b", when, status[1], error));
  endtask

  // A bank write while busy is refused and sets the error bit
  task automatic set_error();
    @(negedge clk);
    busy = 1'b1;
    register_write(REG_BANK_WRITE, 10'd0);
    @(negedge clk);
    busy = 1'b0;
  endtask

  // Clear, then count up to the given value
  task automatic load_count(input int count);
    register_write(REG_ERROR_CLEAR, 10'b10);
    if (count > 0) breaks(count);
  endtask

  // A clear with a break in every cycle of its access, one at a time. Breaks
  // before the clear are cleared with the count, and a break in the clear's
  // own cycle or later is counted after it.
  task automatic clear_sweep(input int count);
    for (int cycle = 0; cycle < access_length; cycle++) begin
      string when;

      if (cycle == execute_cycle) begin
        when = $sformatf("break and clear in the same cycle, count %0d before", count);
      end else begin
        when = $sformatf("break at cycle %0d, clear at %0d, count %0d before", cycle, execute_cycle, count);
      end
      load_count(count);
      register_write(REG_ERROR_CLEAR, 10'b10, cycle);
      if (cycle < execute_cycle) check_record(when, 1'b0, 16'd0);
      else check_record(when, 1'b1, 16'd1);
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] earlier;
    int length;

    core_reset();
    check_record("after reset", 1'b0, 16'd0);

    // Break alone
    breaks(1);
    check_record("one break", 1'b1, 16'd1);
    breaks(3);
    check_record("three more breaks", 1'b1, 16'd4);

    // Clear alone
    register_write(REG_ERROR_CLEAR, 10'b10);
    check_record("clear alone", 1'b0, 16'd0);
    register_write(REG_ERROR_CLEAR, 10'b10);
    check_record("clear of a clear record", 1'b0, 16'd0);

    // A read returns the record as it stood before a break in the read's own
    // cycle. Step the break through a FRAMING_BREAKS read to find the cycle in
    // which the core carries out an access.
    access(1'b0, REG_FRAMING_BREAKS, 10'd0, NO_BREAK, value, access_length);
    execute_cycle = NO_BREAK;
    for (int cycle = 0; cycle < access_length; cycle++) begin
      register_read(REG_FRAMING_BREAKS, earlier);
      access(1'b0, REG_FRAMING_BREAKS, 10'd0, cycle, value, length);
      if (value == earlier && execute_cycle == NO_BREAK) begin
        execute_cycle = cycle;
      end else if (value != earlier + (execute_cycle == NO_BREAK ? 1 : 0)) begin
        fail($sformatf("read with a break at cycle %0d returns 0x%0h, count before 0x%0h", cycle, value, earlier));
      end
    end
    if (execute_cycle == NO_BREAK) begin
      fail($sformatf("no cycle of a %0d-cycle read hides its break", access_length));
      execute_cycle = access_length - 1;
    end
    $display("access of %0d cycles, carried out in cycle %0d", access_length, execute_cycle);

    // Break and clear in the same cycle, and in the cycles around it
    clear_sweep(0);
    clear_sweep(1);
    clear_sweep(5);

    // The two clear bits act alone
    load_count(2);
    set_error();
    register_write(REG_ERROR_CLEAR, 10'b01);
    check_error("ERROR_CLEAR bit 0", 1'b0);
    check_record("ERROR_CLEAR bit 0", 1'b1, 16'd2);
    set_error();
    register_write(REG_ERROR_CLEAR, 10'b10);
    check_error("ERROR_CLEAR bit 1", 1'b1);
    check_record("ERROR_CLEAR bit 1", 1'b0, 16'd0);
    breaks(2);
    register_write(REG_ERROR_CLEAR, 10'b11);
    check_error("ERROR_CLEAR bits 0 and 1", 1'b0);
    check_record("ERROR_CLEAR bits 0 and 1", 1'b0, 16'd0);

    // FRAMING_BREAKS is read only
    breaks(3);
    register_write(REG_FRAMING_BREAKS, 10'h000);
    check_record("write of FRAMING_BREAKS", 1'b1, 16'd3);

    // Saturation, then a same-cycle clear from the held count
    load_count(65534);
    check_record("65534 breaks", 1'b1, 16'hFFFE);
    breaks(1);
    check_record("65535 breaks", 1'b1, 16'hFFFF);
    breaks(4);
    check_record("breaks past 65535", 1'b1, 16'hFFFF);
    register_write(REG_ERROR_CLEAR, 10'b10, execute_cycle);
    check_record("break and clear in the same cycle, count 0xFFFF before", 1'b1, 16'd1);

    // Core reset
    breaks(2);
    core_reset();
    check_record("core reset", 1'b0, 16'd0);

    if (errors == 0) begin
      $display("CORE_REGISTERS PASS");
      $finish;
    end else begin
      $fatal(1, "%0d checks failed", errors);
    end
  end

endmodule
