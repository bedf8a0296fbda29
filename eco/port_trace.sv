// Every transfer at the top's ports, printed for the comparison of two designs' runs

module dms_port_trace (
  input logic        clk,
  input logic        reg_clk,
  input logic        raw_valid,
  input logic        raw_ready,
  input logic        rgb_valid,
  input logic        rgb_ready,
  input logic [63:0] rgb_data,
  input logic        rgb_last,
  input logic        reg_req,
  input logic        reg_write,
  input logic [7:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_ack,
  input logic [31:0] reg_rdata
);

  longint cycle = 0;
  longint raw_beats = 0;
  logic   ack_seen = 1'b0;

  // Output beats and the count of raw beats taken, by core cycle
  always @(posedge clk) begin
    cycle++;
    if (raw_valid === 1'b1 && raw_ready === 1'b1) begin
      raw_beats++;
    end
    if (rgb_valid === 1'b1 && rgb_ready === 1'b1) begin
      $display("TRACE rgb cycle %0d raw %0d data %h last %b", cycle, raw_beats, rgb_data, rgb_last);
    end
  end

  // Register accesses, at the edge where the acknowledge is first seen
  always @(posedge reg_clk) begin
    if (reg_ack === 1'b1 && !ack_seen) begin
      $display("TRACE reg cycle %0d write %b addr %h wdata %h rdata %h", cycle, reg_write, reg_addr, reg_wdata, reg_rdata);
    end
    ack_seen <= reg_ack === 1'b1;
  end

endmodule

bind dms_top dms_port_trace u_port_trace (.*);
