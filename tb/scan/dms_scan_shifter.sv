`timescale 1ns/1ps

// Scan shift of every chain against the chain table traced from the netlist
module dms_scan_shifter #(
  parameter int PORTS = 1
) (
  input  logic             clk,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);

  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 128;

  int longest;
  int errors;
  int compared [CHAINS];
  string polarity;
  logic [31:0] state [CHAINS];
  logic [CHAINS-1:0] driven [];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic drive(int cycle);
    logic [CHAINS-1:0] bits;
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = next_state(state[k]);
      bits[k] = state[k][0];
    end
    driven[cycle] = bits;
    scan_in = bits;
  endtask

  initial begin
    if (CHAINS != PORTS) begin
      $fatal(1, "SCAN FAIL: the chain table has %0d chains, the level %0d scan ports", CHAINS, PORTS);
    end
    longest = 0;
    errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = CHAIN_LENGTH[k] > longest ? CHAIN_LENGTH[k] : longest;
      compared[k] = 0;
      state[k] = 32'h9E37_79B9 * (k + 1);
    end
    driven = new[longest + PATTERN_BITS];
    $display("shifting %0d bits through %0d chains, the longest %0d flops", PATTERN_BITS, CHAINS, longest);

    // Bit c is driven before rising edge c + 1 and leaves the chain after
    // edge c + length, so it is compared at the falling edge that follows.
    drive(0);
    for (int cycle = 1; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= CHAIN_LENGTH[k] && cycle < CHAIN_LENGTH[k] + PATTERN_BITS) begin
          compared[k]++;
          if (scan_out[k] !== (driven[cycle - CHAIN_LENGTH[k]][k] ^ CHAIN_INVERTS[k])) begin
            errors++;
            if (errors <= 10) begin
              $display("chain %0d, edge %0d: scan_out %b, expected %b (bit %0d)", k, cycle, scan_out[k],
                       driven[cycle - CHAIN_LENGTH[k]][k] ^ CHAIN_INVERTS[k], cycle - CHAIN_LENGTH[k]);
            end
          end
        end
      end
      drive(cycle);
    end

    for (int k = 0; k < CHAINS; k++) begin
      polarity = CHAIN_INVERTS[k] ? "inverting" : "same polarity";
      $display("chain %0d: %0d flops, %s, %0d bits compared", k, CHAIN_LENGTH[k], polarity, compared[k]);
      if (compared[k] != PATTERN_BITS) begin
        errors++;
      end
    end
    if (errors != 0) begin
      $fatal(1, "SCAN FAIL: %0d bits differ", errors);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
