// Core side of the register port. A synchronized request is served once: the
// payload and staging word are copied into holding registers one cycle after
// the request is seen, the operation is carried out, and the acknowledge level
// rises with the result word held. Bank accesses are refused while busy.
module dms_core_registers
  import dms_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Crossing from the register port
  input  logic         request_level,
  input  logic         payload_write,
  input  logic [2:0]   payload_index,
  input  logic [9:0]   payload_data,
  input  logic [255:0] staging_word,
  output logic         acknowledge_level,
  output logic [255:0] result_word,

  // Engine state
  output logic         run,
  input  logic         busy,
  input  logic [15:0]  batch_count,
  input  logic         framing_break,

  // Bank access through the sequencer
  output logic         host_bank_enable,
  output logic         host_bank_write,
  output logic [9:0]   host_bank_address,
  input  logic [255:0] bank_word
);

  typedef enum logic [2:0] {
    IDLE,
    COPY,
    EXECUTE,
    READ_WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        request;
  logic [2:0]  settle_count;
  logic        settled;
  logic        error;
  logic        framing;
  logic [15:0] framing_count;
  logic        framing_clear;
  logic        hold_write;
  logic [2:0]  hold_index;
  logic [9:0]  hold_data;
  logic        bank_operation;
  logic        bank_read;
  logic [31:0] read_value;
  logic [31:0] status;
  logic        result_load;
  logic        result_clk;

  dms_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .async_in(request_level),
    .sync_out(request)
  );

  // After a core reset we hold off new requests for a few cycles. The
  // register side may still be copying the result word of an access that the
  // reset cut short, and serving the request again would overwrite it.
  assign settled = settle_count == 3'd7;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // Decode of the held access
  assign bank_operation = hold_write && (hold_index == REG_BANK_WRITE[2:0] || hold_index == REG_BANK_READ[2:0]);
  assign bank_read = hold_index == REG_BANK_READ[2:0];
  assign status = {batch_count, 12'd0, framing, run, error, busy};

  always_comb begin
    case (hold_index)
      REG_CONTROL[2:0]: read_value = {31'd0, run};
      REG_STATUS[2:0]: read_value = status;
      REG_FRAMING_BREAKS[2:0]: read_value = {16'd0, framing_count};
      default: read_value = 32'd0;
    endcase
  end

  assign host_bank_enable = state == EXECUTE && bank_operation && !busy;
  assign host_bank_write = !bank_read;
  assign host_bank_address = hold_data;

  // Handshake and operations
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      acknowledge_level <= 1'b0;
      run <= 1'b0;
      error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request && settled) begin
            state <= COPY;
          end
        end

        COPY: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          state <= DONE;
          acknowledge_level <= 1'b1;
          if (hold_write) begin
            if (hold_index == REG_CONTROL[2:0]) begin
              run <= hold_data[0];
            end
            if (hold_index == REG_ERROR_CLEAR[2:0] && hold_data[0]) begin
              error <= 1'b0;
            end
            if (bank_operation && busy) begin
              error <= 1'b1;
            end
            if (bank_operation && !busy && bank_read) begin
              state <= READ_WAIT;
              acknowledge_level <= 1'b0;
            end
          end
        end

        READ_WAIT: begin
          state <= DONE;
          acknowledge_level <= 1'b1;
        end

        DONE: begin
          if (!request) begin
            state <= IDLE;
            acknowledge_level <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Framing status and break count. A break in the cycle of a clear wins,
  // so the bit ends set and the count at 1.
  assign framing_clear = state == EXECUTE && hold_write && hold_index == REG_ERROR_CLEAR[2:0] && hold_data[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      framing <= 1'b0;
      framing_count <= 16'd0;
    end else if (framing_clear) begin
      framing <= framing_break;
      framing_count <= {15'd0, framing_break};
    end else if (framing_break) begin
      framing <= 1'b1;
      if (framing_count != 16'hFFFF) begin
        framing_count <= framing_count + 16'd1;
      end
    end
  end

  // Held access
  always_ff @(posedge clk) begin
    if (state == COPY) begin
      hold_write <= payload_write;
      hold_index <= payload_index;
      hold_data <= payload_data;
    end
  end

  // Result word: the staging copy for a bank write, the bank word after a
  // bank read and the value in bits 31:0 after a register read. The gate
  // leaves the reset out, because the register side may be reading the word
  // while the core is in reset.
  assign result_load = state == COPY || state == READ_WAIT || (state == EXECUTE && !hold_write);

  dms_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (state == READ_WAIT) begin
      result_word <= bank_word;
    end else if (state == EXECUTE) begin
      result_word <= {staging_word[255:32], read_value};
    end else begin
      result_word <= staging_word;
    end
  end

endmodule
