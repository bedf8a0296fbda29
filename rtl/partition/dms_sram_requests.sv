// Request registers in front of the partition's seven SRAMs. Every macro
// input comes from a register here, except the tile writes into the input
// buffers, which go straight from the input registers at the pins. Each
// buffer has one requester at a time by construction, and an assertion per
// buffer checks it.
module dms_sram_requests
  import dms_pkg::*;
  import dms_config_pkg::*;
#(
  parameter int COLUMNS = LANE_COLUMNS
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // Activation reads
  input  logic [READ_BUFFERS-1:0]       read_request,
  input  logic [7:0]                    read_address,

  // Result writes
  input  logic                          write_a,
  input  logic                          write_b,
  input  logic                          write_skip_1,
  input  logic                          write_skip_2,
  input  logic                          write_output,
  input  logic [1:0]                    write_column,
  input  logic [7:0]                    word_address,
  input  logic [7:0]                    skip_2_address,
  input  logic [7:0]                    output_address,
  input  logic [COLUMNS-1:0][7:0][9:0]  collected,

  // Tile load and drain
  input  logic [1:0]                    tile_write,
  input  logic [7:0]                    tile_address,
  input  logic [63:0]                   tile_data,
  input  logic                          drain_read,
  input  logic [7:0]                    drain_address,

  // Macro pins
  output logic [1:0]                    input_enable,
  output logic [1:0]                    input_write,
  output logic [1:0][7:0]               input_address,
  output logic [63:0]                   input_data,
  output logic [1:0]                    activation_enable,
  output logic [1:0]                    activation_write,
  output logic [1:0][7:0]               activation_address,
  output logic                          skip_1_enable,
  output logic                          skip_1_write,
  output logic [7:0]                    skip_1_address,
  output logic [63:0]                   word_data,
  output logic                          skip_2_enable,
  output logic                          skip_2_write,
  output logic [7:0]                    skip_2_request_address,
  output logic [31:0]                   skip_2_data,
  output logic                          output_enable,
  output logic                          output_write,
  output logic [7:0]                    output_request_address,
  output logic [31:0]                   output_data
);

  // Write words of the column being written
  logic [7:0][9:0] column_entries;
  logic [63:0]     whole_word;
  logic [31:0]     half_word;
  logic [31:0]     pixel_word;

  assign column_entries = collected[write_column];

  for (genvar e = 0; e < 8; e++) begin : g_word
    assign whole_word[8*e +: 8] = column_entries[e][7:0];
  end

  for (genvar e = 0; e < 4; e++) begin : g_half
    assign half_word[8*e +: 8] = column_entries[4+e][7:0];
  end

  assign pixel_word = {2'b00, column_entries[5], column_entries[6], column_entries[7]};

  // Input buffers: reads registered, tile writes direct
  logic [1:0] input_read;
  logic [7:0] input_read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_read <= 2'b00;
    end else begin
      input_read <= read_request[READ_INPUT_1:READ_INPUT_0];
    end
  end

  always_ff @(posedge clk) begin
    if (|read_request[READ_INPUT_1:READ_INPUT_0]) begin
      input_read_address <= read_address;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_input
    assign input_enable[k] = input_read[k] || tile_write[k];
    assign input_write[k] = tile_write[k];
    assign input_address[k] = tile_write[k] ? tile_address : input_read_address;
  end

  assign input_data = tile_data;

  // Activation buffers A and B
  logic [1:0] activation_read;
  logic [1:0] activation_store;

  assign activation_read = read_request[READ_B:READ_A];
  assign activation_store = {write_b, write_a};

  always_ff @(posedge clk) begin
    if (reset) begin
      activation_enable <= 2'b00;
      activation_write <= 2'b00;
    end else begin
      activation_enable <= activation_read | activation_store;
      activation_write <= activation_store;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (activation_read[k] || activation_store[k]) begin
        activation_address[k] <= activation_store[k] ? word_address : read_address;
      end
    end
  end

  // Skip buffer 1
  always_ff @(posedge clk) begin
    if (reset) begin
      skip_1_enable <= 1'b0;
      skip_1_write <= 1'b0;
    end else begin
      skip_1_enable <= read_request[READ_SKIP_1] || write_skip_1;
      skip_1_write <= write_skip_1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request[READ_SKIP_1] || write_skip_1) begin
      skip_1_address <= write_skip_1 ? word_address : read_address;
    end
  end

  // Skip buffer 2
  always_ff @(posedge clk) begin
    if (reset) begin
      skip_2_enable <= 1'b0;
      skip_2_write <= 1'b0;
    end else begin
      skip_2_enable <= read_request[READ_SKIP_2] || write_skip_2;
      skip_2_write <= write_skip_2;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request[READ_SKIP_2] || write_skip_2) begin
      skip_2_request_address <= write_skip_2 ? skip_2_address : read_address;
    end
  end

  // Output buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      output_enable <= 1'b0;
      output_write <= 1'b0;
    end else begin
      output_enable <= drain_read || write_output;
      output_write <= write_output;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read || write_output) begin
      output_request_address <= write_output ? output_address : drain_address;
    end
  end

  // Write data registers
  logic word_clk;
  logic skip_2_clk;
  logic output_clk;

  dms_clock_gate u_word_gate (
    .clk(clk),
    .enable(reset | write_a | write_b | write_skip_1),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  dms_clock_gate u_skip_2_gate (
    .clk(clk),
    .enable(reset | write_skip_2),
    .test_enable(scan_en),
    .gated_clk(skip_2_clk)
  );

  dms_clock_gate u_output_gate (
    .clk(clk),
    .enable(reset | write_output),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= whole_word;
  end

  always_ff @(posedge skip_2_clk) begin
    skip_2_data <= half_word;
  end

  always_ff @(posedge output_clk) begin
    output_data <= pixel_word;
  end

  // The checks rest until the reset has acted once, because a random start
  // state before it is not a state of the design.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  // One access a cycle on every single-port macro
  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(input_read[0] && tile_write[0]));
  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(input_read[1] && tile_write[1]));
  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(activation_read[0] && activation_store[0]));
  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(activation_read[1] && activation_store[1]));
  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(read_request[READ_SKIP_1] && write_skip_1));
  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(read_request[READ_SKIP_2] && write_skip_2));
  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(drain_read && write_output));

endmodule
