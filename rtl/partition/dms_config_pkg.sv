// Layer configuration and read buffer numbers of the partition
package dms_config_pkg;

  // Read buffers, as bit positions of a one-hot select
  localparam int READ_INPUT_0 = 0;
  localparam int READ_INPUT_1 = 1;
  localparam int READ_A = 2;
  localparam int READ_B = 3;
  localparam int READ_SKIP_1 = 4;
  localparam int READ_SKIP_2 = 5;
  localparam int READ_BUFFERS = 6;

  // Descriptor fields and the loop sizes and shifts derived from them
  typedef struct packed {
    logic [1:0] source;
    logic       upsample;
    logic       primary_narrow;
    logic [1:0] primary_last_word;
    logic [2:0] primary_row_shift;
    logic [1:0] primary_column_shift;
    logic       has_skip;
    logic [1:0] skip_source;
    logic       skip_narrow;
    logic [1:0] skip_last_word;
    logic [2:0] skip_row_shift;
    logic [1:0] skip_column_shift;
    logic [1:0] destination;
    logic [1:0] skip_destination;
    logic [2:0] group_count;
    logic [1:0] group_last;
    logic       kernel3;
    logic       stride2;
    logic [2:0] grid_log2;
    logic [2:0] output_grid_log2;
    logic [3:0] window_first;
    logic [4:0] window_last;
    logic [4:0] shift;
    logic       head;
  } layer_config_t;

endpackage
