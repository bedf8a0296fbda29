`timescale 1ps/1ps

// Unit testbench of the SRAM wrappers. Random cycles of enable, write, address
// and data go to each wrapper, the read data after every enabled cycle is
// compared with a reference array, and the macro's clock must rise in exactly
// the enabled cycles.
module tb_dms_sram_gate;

  localparam int PERIOD = 889;
  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  int   seed = 1;
  int   errors = 0;

  always #(PERIOD / 2) clk = ~clk;

  // One wrapper, its reference and its counts
  `define SRAM_CHECK(NAME, MODULE, WIDTH) \
    logic             NAME``_enable = 1'b0; \
    logic             NAME``_write = 1'b0; \
    logic [7:0]       NAME``_address = '0; \
    logic [WIDTH-1:0] NAME``_write_data = '0; \
    logic [WIDTH-1:0] NAME``_read_data; \
    logic [WIDTH-1:0] NAME``_memory [0:255]; \
    logic [WIDTH-1:0] NAME``_expected; \
    logic             NAME``_read_valid = 1'b0; \
    int               NAME``_enabled_cycles = 0; \
    int               NAME``_macro_edges = 0; \
    int               NAME``_reads = 0; \
    MODULE u_``NAME ( \
      .clk(clk), \
      .enable(NAME``_enable), \
      .write(NAME``_write), \
      .address(NAME``_address), \
      .write_data(NAME``_write_data), \
      .read_data(NAME``_read_data) \
    ); \
    always @(posedge u_``NAME.u_macro.clk) NAME``_macro_edges++; \
    always @(posedge clk) begin \
      if (NAME``_enable) begin \
        NAME``_enabled_cycles++; \
        NAME``_expected <= NAME``_memory[NAME``_address]; \
        if (NAME``_write) NAME``_memory[NAME``_address] <= NAME``_write_data; \
      end \
      NAME``_read_valid <= NAME``_enable; \
    end \
    always @(negedge clk) begin \
      if (NAME``_macro_edges != NAME``_enabled_cycles) begin \
        $error("%s: %0d macro clock edges after %0d enabled cycles", `"NAME`", \
               NAME``_macro_edges, NAME``_enabled_cycles); \
        errors++; \
        NAME``_macro_edges = NAME``_enabled_cycles; \
      end \
      if (NAME``_read_valid) begin \
        NAME``_reads++; \
        if (NAME``_read_data !== NAME``_expected) begin \
          $error("%s: read %h, expected %h", `"NAME`", NAME``_read_data, NAME``_expected); \
          errors++; \
        end \
      end \
      NAME``_enable <= ($urandom % 4) == 0; \
      NAME``_write <= ($urandom % 2) == 0; \
      NAME``_address <= 8'($urandom % 16); \
      for (int word = 0; word < WIDTH; word += 32) NAME``_write_data[word +: 32] <= $urandom; \
    end

  `SRAM_CHECK(narrow, dms_sram_256x32, 32)
  `SRAM_CHECK(middle, dms_sram_256x64, 64)
  `SRAM_CHECK(wide, dms_sram_256x256, 256)

  // Equal starting contents in the macros and the references
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int address = 0; address < 256; address++) begin
      narrow_memory[address] = '0;
      middle_memory[address] = '0;
      wide_memory[address] = '0;
      u_narrow.u_macro.memory[address] = '0;
      u_middle.u_macro.memory[address] = '0;
      u_wide.u_macro.memory[address] = '0;
    end

    repeat (CYCLES) @(posedge clk);
    @(negedge clk);
    $display("enabled cycles %0d, %0d, %0d of %0d; reads checked %0d, %0d, %0d",
             narrow_enabled_cycles, middle_enabled_cycles, wide_enabled_cycles, CYCLES,
             narrow_reads, middle_reads, wide_reads);
    if (errors == 0 && narrow_reads > 0 && middle_reads > 0 && wide_reads > 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
