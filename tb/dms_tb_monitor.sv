`timescale 1ns/1ps

// Port checkers: resets, output hold, the four-phase handshake and the stall watchdog
module dms_tb_monitor
  import dms_tb_pkg::*;
(
  input  logic        core_sample,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        reg_sample,
  input  logic        reg_rst_n,
  input  logic        raw_valid,
  input  logic        raw_ready,
  input  logic        rgb_valid,
  input  logic        rgb_ready,
  input  logic [63:0] rgb_data,
  input  logic        rgb_last,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output logic        core_judge
);

  // Each reset acts from the second rising edge of its clock after the pin
  // falls until the second rising edge after it rises. These copies of the
  // synchronizers say whether it acts at the coming edge. In scan mode the
  // synchronizers are bypassed, and a reset acts at every edge at which its
  // pin is low. Every check looks at the ports just before a rising edge,
  // where nothing moves.
  logic core_stage_1 = 1'b1;
  logic core_stage_2 = 1'b1;
  logic reg_stage_1 = 1'b1;
  logic reg_stage_2 = 1'b1;

  realtime core_reset_end_time = 0.0;
  realtime last_progress_time = 0.0;
  realtime stall_limit_ns = STALL_LIMIT_NS;

  bit output_pending = 0;
  logic [63:0] pending_data = '0;
  logic pending_last = 1'b0;

  bit previous_valid = 0;
  logic previous_req = 1'b0;
  logic previous_ack = 1'b0;
  logic [31:0] previous_rdata = '0;

  bit reg_judge = 0;

  initial begin
    core_judge = 1'b0;
  end

  function automatic bit core_acting();
    return (test_mode === 1'b1) ? (rst_n !== 1'b1) : !core_stage_2;
  endfunction

  function automatic bit reg_acting();
    return (test_mode === 1'b1) ? (reg_rst_n !== 1'b1) : !reg_stage_2;
  endfunction

  // Core domain
  always @(posedge core_sample) begin
    if (core_acting()) begin
      if (raw_ready !== 1'b0) begin
        bench_fail("raw_ready is not 0 while the core reset acts");
      end
      if (rgb_valid !== 1'b0) begin
        bench_fail("rgb_valid is not 0 while the core reset acts");
      end
      output_pending = 0;
      core_judge = 1'b1;
      core_reset_end_time = $realtime;
    end else if (core_judge) begin
      if ($isunknown(raw_ready) || $isunknown(rgb_valid)) begin
        bench_fail("raw_ready or rgb_valid is unknown after the core reset");
      end
      if (rgb_valid && $isunknown({rgb_data, rgb_last})) begin
        bench_fail("rgb_data or rgb_last is unknown in a valid beat");
      end
      if (output_pending && (rgb_valid !== 1'b1 || rgb_data !== pending_data || rgb_last !== pending_last)) begin
        bench_fail($sformatf("output beat %016h was withdrawn or changed before it was taken", pending_data));
      end
      output_pending = rgb_valid && !rgb_ready;
      pending_data = rgb_data;
      pending_last = rgb_last;
      if ((raw_valid && raw_ready) || (rgb_valid && rgb_ready)) begin
        last_progress_time = $realtime;
      end
    end
    if ($realtime - last_progress_time > stall_limit_ns) begin
      bench_fail($sformatf("watchdog: no transfer on any port for %0.0f ns", stall_limit_ns));
    end
    core_stage_2 = core_stage_1;
    core_stage_1 = rst_n;
  end

  // Register domain
  always @(posedge reg_sample) begin
    if (reg_acting()) begin
      if (reg_ack !== 1'b0) begin
        bench_fail("reg_ack is not 0 while the register reset acts");
      end
      previous_valid = 0;
      reg_judge = 1'b1;
    end else if (reg_judge) begin
      if ($isunknown(reg_ack)) begin
        bench_fail("reg_ack is unknown after the register reset");
      end
      if (previous_valid && reg_rst_n === 1'b1) begin
        if (reg_ack && !previous_ack && !(previous_req && reg_req)) begin
          bench_fail("reg_ack rose without a held request");
        end
        if (!reg_ack && previous_ack && previous_req) begin
          bench_fail("reg_ack fell while the request was still up");
        end
        if (reg_ack && previous_ack && !reg_write && reg_rdata !== previous_rdata) begin
          bench_fail("reg_rdata changed while reg_ack was 1 after a read");
        end
      end
      if (reg_ack && !previous_ack) begin
        last_progress_time = $realtime;
      end

      // The host gives up its access once it has pulled the reset pin, while
      // the front end may still answer until the reset acts
      previous_valid = (reg_rst_n === 1'b1);
    end
    previous_req = reg_req;
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
    reg_stage_2 = reg_stage_1;
    reg_stage_1 = reg_rst_n;
  end

endmodule
