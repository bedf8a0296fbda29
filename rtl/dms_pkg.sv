// Shared sizes, codes and descriptor fields of the demosaic engine
package dms_pkg;

  // Array size
  localparam int LANE_ROWS = 8;
  localparam int LANE_COLUMNS = 3;
  localparam int ACC_WIDTH = 26;
  localparam int PARTITIONS = 8;

  // Tile and result sizes
  localparam int TILE_BEATS = 256;
  localparam int TILE_WORDS = 128;
  localparam int BURST_WORDS = 16;
  localparam int BURSTS_PER_TILE = TILE_WORDS / BURST_WORDS;

  // Spine depth, from the top's output registers to the partition pins
  localparam int SPINE_STAGES = 2;

  // Broadcast gaps, in core cycles
  localparam int START_GAP = 12;
  localparam int END_GAP = 48;

  // Weight bus kinds
  localparam logic [1:0] KIND_WEIGHT = 2'd0;
  localparam logic [1:0] KIND_SCALE = 2'd1;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd2;

  // Command codes
  localparam logic [3:0] CMD_NONE = 4'd0;
  localparam logic [3:0] CMD_TILE_START_0 = 4'd1;
  localparam logic [3:0] CMD_TILE_START_1 = 4'd2;
  localparam logic [3:0] CMD_BATCH_START_0 = 4'd3;
  localparam logic [3:0] CMD_BATCH_START_1 = 4'd4;
  localparam logic [3:0] CMD_DRAIN = 4'd5;

  // Buffer selects in a descriptor
  localparam logic [1:0] SRC_INPUT = 2'd0;
  localparam logic [1:0] SRC_A = 2'd1;
  localparam logic [1:0] SRC_B = 2'd2;
  localparam logic [1:0] SKIP_NONE = 2'd0;
  localparam logic [1:0] SKIP_1 = 2'd1;
  localparam logic [1:0] SKIP_2 = 2'd2;
  localparam logic [1:0] DST_A = 2'd0;
  localparam logic [1:0] DST_B = 2'd1;
  localparam logic [1:0] DST_OUTPUT = 2'd2;

  // Layer descriptor, the low 128 bits of a descriptor word
  typedef struct packed {
    logic [84:0] reserved;
    logic head;
    logic [4:0] shift;
    logic [4:0] window_size;
    logic [3:0] window_start;
    logic [2:0] grid_log2;
    logic stride2;
    logic kernel3;
    logic [2:0] out_groups;
    logic [1:0] skip_destination;
    logic [1:0] destination;
    logic [4:0] skip_channels;
    logic [1:0] skip_source;
    logic [5:0] source_channels;
    logic upsample;
    logic [1:0] source;
  } layer_descriptor_t;

  // Sequencer fields, bits 255:128 of a descriptor word
  typedef struct packed {
    logic [104:0] reserved;
    logic last_layer;
    logic [10:0] scale_beat;
    logic [10:0] weight_beat;
  } sequence_fields_t;

  // Bank map
  localparam int BANK_WORDS = 1024;
  localparam logic [9:0] DESCRIPTOR_BASE = 10'd1008;
  localparam int MAX_LAYERS = 16;

  // Register indexes on reg_addr
  localparam logic [7:0] REG_IDENT = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ERROR_CLEAR = 8'h03;
  localparam logic [7:0] REG_BANK_WRITE = 8'h04;
  localparam logic [7:0] REG_BANK_READ = 8'h05;
  localparam logic [7:0] REG_FRAMING_BREAKS = 8'h06;
  localparam logic [7:0] REG_BANK_DATA = 8'h08;
  localparam logic [31:0] IDENT_VALUE = 32'h444D_5301;

endpackage
