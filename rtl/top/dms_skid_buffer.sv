// Two-entry buffer behind the raw port, so that raw_ready can come from a register
module dms_skid_buffer #(
  parameter int WIDTH = 66
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry_0;
  logic [WIDTH-1:0] entry_1;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;
  logic             entry_0_clk;
  logic             entry_1_clk;

  assign push = in_valid & in_ready;
  assign pop = out_pop & out_valid;
  assign out_valid = count != 2'd0;
  assign out_data = read_pointer ? entry_1 : entry_0;

  always_comb begin
    count_next = count;
    if (push & !pop) begin
      count_next = count + 2'd1;
    end else if (pop & !push) begin
      count_next = count - 2'd1;
    end
  end

  // Pointers and ready
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      in_ready <= count_next != 2'd2;
    end
  end

  // Entry storage
  dms_clock_gate u_entry_0_gate (
    .clk(clk),
    .enable(!reset_n | (push & !write_pointer)),
    .test_enable(scan_en),
    .gated_clk(entry_0_clk)
  );

  dms_clock_gate u_entry_1_gate (
    .clk(clk),
    .enable(!reset_n | (push & write_pointer)),
    .test_enable(scan_en),
    .gated_clk(entry_1_clk)
  );

  always_ff @(posedge entry_0_clk) begin
    entry_0 <= in_data;
  end

  always_ff @(posedge entry_1_clk) begin
    entry_1 <= in_data;
  end

endmodule
