`timescale 1ns/1ps

// Batch count deposit on the ECO top's netlist
module dms_wrap_count;

  // The count flip-flops have QN alone, and their cell models hold the
  // inverted state in IQN. The wrapped bit's flip-flop is left alone, so
  // only a wrap can set it.
  task automatic deposit(input logic [15:0] value);
    dms_wrap_tb.dut.\u_sequencer.batch_count[0]$_SDFFE_PP0P_ .IQN = ~value[0];
    dms_wrap_tb.dut.\u_sequencer.batch_count[1]$_SDFFE_PP0P_ .IQN = ~value[1];
    dms_wrap_tb.dut.\u_sequencer.batch_count[2]$_SDFFE_PP0P_ .IQN = ~value[2];
    dms_wrap_tb.dut.\u_sequencer.batch_count[3]$_SDFFE_PP0P_ .IQN = ~value[3];
    dms_wrap_tb.dut.\u_sequencer.batch_count[4]$_SDFFE_PP0P_ .IQN = ~value[4];
    dms_wrap_tb.dut.\u_sequencer.batch_count[5]$_SDFFE_PP0P_ .IQN = ~value[5];
    dms_wrap_tb.dut.\u_sequencer.batch_count[6]$_SDFFE_PP0P_ .IQN = ~value[6];
    dms_wrap_tb.dut.\u_sequencer.batch_count[7]$_SDFFE_PP0P_ .IQN = ~value[7];
    dms_wrap_tb.dut.\u_sequencer.batch_count[8]$_SDFFE_PP0P_ .IQN = ~value[8];
    dms_wrap_tb.dut.\u_sequencer.batch_count[9]$_SDFFE_PP0P_ .IQN = ~value[9];
    dms_wrap_tb.dut.\u_sequencer.batch_count[10]$_SDFFE_PP0P_ .IQN = ~value[10];
    dms_wrap_tb.dut.\u_sequencer.batch_count[11]$_SDFFE_PP0P_ .IQN = ~value[11];
    dms_wrap_tb.dut.\u_sequencer.batch_count[12]$_SDFFE_PP0P_ .IQN = ~value[12];
    dms_wrap_tb.dut.\u_sequencer.batch_count[13]$_SDFFE_PP0P_ .IQN = ~value[13];
    dms_wrap_tb.dut.\u_sequencer.batch_count[14]$_SDFFE_PP0P_ .IQN = ~value[14];
    dms_wrap_tb.dut.\u_sequencer.batch_count[15]$_SDFFE_PP0P_ .IQN = ~value[15];
  endtask

endmodule
