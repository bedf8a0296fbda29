`timescale 1ns/1ps

// Register map, case file limits and shared functions of the testbenches
package dms_tb_pkg;

  // Register indexes and values
  localparam logic [7:0] IDENT = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] ERROR_CLEAR = 8'h03;
  localparam logic [7:0] BANK_WRITE = 8'h04;
  localparam logic [7:0] BANK_READ = 8'h05;
  localparam logic [7:0] BANK_DATA = 8'h08;
  localparam logic [31:0] IDENT_VALUE = 32'h444D_5301;

  // STATUS fields
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_ERROR = 1;
  localparam int STATUS_RUN = 2;

  // Sizes
  localparam int BANK_WORDS = 1024;
  localparam int DESCRIPTOR_BASE = 1008;
  localparam int TILE_BEATS = 256;
  localparam int TILE_OUTPUT_BEATS = 128;
  localparam int BATCH_TILES = 8;

  // Longest wait of a raw beat whose input buffer is free: the tile start
  // command and the port's skid buffer
  localparam int TILE_WAIT_LIMIT = 16;

  // Program limits. The gap limit covers the idle cycles that the weight
  // bus leaves around each layer.
  localparam int MAX_LAYERS = 16;
  localparam int LAYER_GAP_LIMIT = 128;

  // Case files
  localparam int RAW_LIMIT = 16384;
  localparam int RGB_LIMIT = 8192;
  localparam int BATCH_LIMIT = 512;
  localparam logic [11:0] WORD_LIST_END = 12'hFFF;

  // Longest time without a transfer or a register acknowledge
  localparam realtime STALL_LIMIT_NS = 200000.0;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;

  function automatic void bench_fail(input string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
    $finish;
  endfunction

  // Own generator, so that a run repeats exactly in every simulator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h1234_5679 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
