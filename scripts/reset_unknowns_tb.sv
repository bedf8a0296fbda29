`timescale 1ns/1ps

// Control outputs of dms_top after the minimum resets, in four states
module dms_reset_unknowns_tb;

  localparam real CLK_PERIOD = 0.889;
  localparam real REG_CLK_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 200;
  localparam logic [31:0] IDENT_VALUE = 32'h444D_5301;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic        raw_ready;
  logic        rgb_valid;
  logic [63:0] rgb_data;
  logic        rgb_last;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [10:0] scan_out;

  logic core_judged = 1'b0;
  logic register_judged = 1'b0;
  int unknowns = 0;
  int core_samples = 0;
  int register_samples = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.213;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  dms_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .raw_valid(1'b0),
    .raw_ready(raw_ready),
    .raw_data(64'd0),
    .raw_first(1'b0),
    .raw_last(1'b0),
    .rgb_valid(rgb_valid),
    .rgb_ready(1'b1),
    .rgb_data(rgb_data),
    .rgb_last(rgb_last),
    .reg_req(reg_req),
    .reg_write(1'b0),
    .reg_addr(8'h00),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(11'd0),
    .scan_out(scan_out)
  );

  // Chain outputs of the partitions, by hierarchical name
  logic [7:0] chain_out_valid;
  assign chain_out_valid = {dut.u_partition_7.chain_out_valid, dut.u_partition_6.chain_out_valid,
                            dut.u_partition_5.chain_out_valid, dut.u_partition_4.chain_out_valid,
                            dut.u_partition_3.chain_out_valid, dut.u_partition_2.chain_out_valid,
                            dut.u_partition_1.chain_out_valid, dut.u_partition_0.chain_out_valid};

  function automatic void report_unknown(string name, string value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("%0.3f ns: %s is %s", $realtime, name, value);
    end
  endfunction

  // Samples 10 ps before each rising edge, where nothing moves
  always @(posedge clk) begin
    #(CLK_PERIOD - 0.010);
    if (core_judged) begin
      core_samples++;
      if ($isunknown(raw_ready)) report_unknown("raw_ready", $sformatf("%b", raw_ready));
      if ($isunknown(rgb_valid)) report_unknown("rgb_valid", $sformatf("%b", rgb_valid));
      if ($isunknown(rgb_last)) report_unknown("rgb_last", $sformatf("%b", rgb_last));
      if ($isunknown(chain_out_valid)) report_unknown("chain_out_valid[7:0]", $sformatf("%b", chain_out_valid));
    end
  end

  always @(posedge reg_clk) begin
    #(REG_CLK_PERIOD - 0.010);
    if (register_judged) begin
      register_samples++;
      if ($isunknown(reg_ack)) report_unknown("reg_ack", $sformatf("%b", reg_ack));
    end
  end

  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        core_judged = 1'b1;
      end
      begin
        repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        @(posedge reg_clk);
        register_judged = 1'b1;
      end
    join
    $display("%0.3f ns: both resets released after %0d clk and %0d reg_clk cycles", $realtime,
             CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    repeat (IDLE_CYCLES) @(posedge clk);

    // One four-phase read of IDENT
    @(negedge reg_clk);
    reg_req = 1'b1;
    for (int cycle = 0; cycle < 20 && reg_ack !== 1'b1; cycle++) begin
      @(negedge reg_clk);
    end
    if (reg_ack !== 1'b1) begin
      $fatal(1, "RESET FAIL: no acknowledge for a read of IDENT");
    end
    if (reg_rdata !== IDENT_VALUE) begin
      $fatal(1, "RESET FAIL: IDENT reads %h, expected %h", reg_rdata, IDENT_VALUE);
    end
    reg_req = 1'b0;
    for (int cycle = 0; cycle < 20 && reg_ack !== 1'b0; cycle++) begin
      @(negedge reg_clk);
    end
    if (reg_ack !== 1'b0) begin
      $fatal(1, "RESET FAIL: reg_ack stays high after the request fell");
    end
    repeat (20) @(posedge clk);

    $display("%0d core samples and %0d register samples after the resets, %0d unknown", core_samples,
             register_samples, unknowns);
    if (unknowns != 0) begin
      $fatal(1, "RESET FAIL: %0d samples of a control output were unknown", unknowns);
    end
    if (core_samples < IDLE_CYCLES || register_samples < 20) begin
      $fatal(1, "RESET FAIL: too few samples");
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
