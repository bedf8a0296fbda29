`timescale 1ns/1ps

// Register port host: four-phase accesses, bank words and the program load
module dms_tb_host
  import dms_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        sample,
  input  logic        reg_rst_n,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata
);

  // Program of the current case
  logic [255:0] bank [0:BANK_WORDS-1];
  logic [11:0] word_list [0:BANK_WORDS];
  int word_count = 0;

  int access_limit = 2000;
  int last_access_cycles = 0;
  realtime last_ack_time = 0.0;

  // The host drives at falling reg_clk edges and looks at the port just
  // before rising ones. An access that begins at the falling edge given here
  // begins at once, otherwise it waits for the next one.
  realtime drive_time = -1.0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // The host drops an access when it sees its own reset pin low, because the
  // front end forgets it
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit completed);
    int waited;
    completed = 0;
    read_data = '0;
    if ($realtime != drive_time) begin
      @(negedge reg_clk);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    forever begin
      @(posedge sample);
      waited++;
      if (reg_ack === 1'b1) begin
        completed = 1;
        read_data = reg_rdata;
        break;
      end
      if (reg_rst_n === 1'b0) begin
        break;
      end
      if (waited > access_limit) begin
        bench_fail($sformatf("no reg_ack for register %02h after %0d reg_clk cycles", address, waited));
      end
    end
    last_access_cycles = waited;
    last_ack_time = $realtime;
    @(negedge reg_clk);
    reg_req = 1'b0;

    waited = 0;
    forever begin
      @(posedge sample);
      if (reg_ack === 1'b0) begin
        break;
      end
      waited++;
      if (waited > access_limit) begin
        bench_fail($sformatf("reg_ack stayed up after the request for register %02h fell", address));
      end
    end
    @(negedge reg_clk);
    drive_time = $realtime;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    access(1'b1, address, data, unused, completed);
    if (!completed) begin
      bench_fail($sformatf("write of register %02h was cut off", address));
    end
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    access(1'b0, address, 32'd0, data, completed);
    if (!completed) begin
      bench_fail($sformatf("read of register %02h was cut off", address));
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      bench_fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h",
                           what, address, data, expected, mask));
    end
  endtask

  // Staging word and bank words
  task automatic stage(input logic [255:0] word);
    for (int i = 0; i < 8; i++) begin
      write(BANK_DATA + 8'(i), word[32*i +: 32]);
    end
  endtask

  task automatic read_stage(output logic [255:0] word);
    logic [31:0] data;
    for (int i = 0; i < 8; i++) begin
      read(BANK_DATA + 8'(i), data);
      word[32*i +: 32] = data;
    end
  endtask

  task automatic write_word(input int address, input logic [255:0] word);
    stage(word);
    write(BANK_WRITE, 32'(address));
  endtask

  task automatic read_word(input int address, output logic [255:0] word);
    write(BANK_READ, 32'(address));
    read_stage(word);
  endtask

  task automatic load_program(input string directory);
    string path;
    path = {directory, "/bank.hex"};
    for (int i = 0; i < BANK_WORDS; i++) begin
      bank[i] = '0;
    end
    $readmemh(path, bank);
    if (bank[DESCRIPTOR_BASE] == '0) begin
      bench_fail({path, " is missing or has no first descriptor"});
    end
    path = {directory, "/words.hex"};
    for (int i = 0; i <= BANK_WORDS; i++) begin
      word_list[i] = WORD_LIST_END;
    end
    $readmemh(path, word_list);
    word_count = 0;
    while (word_count < BANK_WORDS && word_list[word_count] !== WORD_LIST_END) begin
      word_count++;
    end
    if (word_count == 0) begin
      bench_fail({path, " is missing or empty"});
    end
    for (int i = 0; i < word_count; i++) begin
      write_word(int'(word_list[i]), bank[word_list[i][9:0]]);
    end
    $display("%0.3f ns: program of %s loaded, %0d words", $realtime, directory, word_count);
  endtask

  // Cycles of one batch if every position group held a single position, a
  // bound on the schedule of the loaded program
  function automatic longint batch_cycle_bound();
    longint cycles;
    cycles = 0;
    for (int layer = 0; layer < MAX_LAYERS; layer++) begin
      logic [255:0] word;
      longint beats;
      longint size;
      word = bank[DESCRIPTOR_BASE + layer];
      beats = longint'(word[22:20]) * (word[23] ? 9 : 1) * (longint'(word[8:3]) + longint'(word[15:11])) / 2;
      size = longint'(word[36:32]);
      cycles += 2 * beats * size * size + 2 * (1 + longint'(word[22:20])) + LAYER_GAP_LIMIT;
      if (word[150]) begin
        break;
      end
    end
    return cycles;
  endfunction

  function automatic bit program_uses(input int address);
    for (int i = 0; i < word_count; i++) begin
      if (int'(word_list[i]) == address) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Status polling
  task automatic wait_status(input int field, input bit value, input int limit, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      read(STATUS, data);
      if (data[field] == value) begin
        break;
      end
      polls++;
      if (polls > limit) begin
        bench_fail($sformatf("%s: STATUS bit %0d never became %0b (last %08h)", what, field, value, data));
      end
    end
  endtask

endmodule
