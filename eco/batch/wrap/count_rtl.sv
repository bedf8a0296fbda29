`timescale 1ns/1ps

// Batch count deposit on the patched RTL
module dms_wrap_count;

  logic [15:0] deposited;

  // The count is a variable of an always_ff block, so the deposit is a force
  // and a release: the count keeps the value until the block next assigns it
  task automatic deposit(input logic [15:0] value);
    deposited = value;
    force dms_wrap_tb.dut.u_sequencer.batch_count = deposited;
    release dms_wrap_tb.dut.u_sequencer.batch_count;
  endtask

endmodule
