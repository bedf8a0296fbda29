// Result FIFO of one row chain, whose head is its input while it is empty
module dms_merge_fifo #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 64
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  input  logic                       write_valid,
  input  logic [WIDTH-1:0]           write_data,

  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH):0]     count
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [DEPTH-1:0]         entry_clk;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [$clog2(DEPTH):0]   count_next;
  logic                     empty;

  assign count_next = count + (POINTER_WIDTH + 1)'(write_valid) - (POINTER_WIDTH + 1)'(pop);
  assign head_valid = !empty | write_valid;
  assign head_data = empty ? write_data : storage[read_pointer];

  // The empty flag has its own register, because it selects all 64 bits of
  // the head
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(write_valid);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
      count <= count_next;
      empty <= count_next == '0;
    end
  end

  // Storage, one clock gate and one register per entry. A word that passes
  // straight to the head is written all the same, so both pointers step and
  // stay in line. Each entry is a register of its own rather than a word of
  // an array, so that no tool reads the storage as a memory.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [WIDTH-1:0] word;

    dms_clock_gate u_gate (
      .clk(clk),
      .enable(!reset_n | (write_valid & (write_pointer == POINTER_WIDTH'(entry)))),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

endmodule
