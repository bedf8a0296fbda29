// Register port front end on reg_clk. It serves IDENT and the staging word
// itself and passes every core-domain access over a crossing: a held payload
// qualified by a request level, answered by an acknowledge level and a held
// result word. A new crossing starts only once the last acknowledge has fallen.
module dms_register_port
  import dms_pkg::*;
(
  input  logic         reg_clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Host handshake
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Crossing into the core
  output logic         request_level,
  output logic         payload_write,
  output logic [2:0]   payload_index,
  output logic [9:0]   payload_data,
  output logic [255:0] staging_word,
  input  logic         acknowledge_level,
  input  logic [255:0] result_word
);

  typedef enum logic [1:0] {
    IDLE,
    CROSSING,
    HOLD
  } state_t;

  state_t      state;
  logic        acknowledge;
  logic        core_access;
  logic        staging_access;
  logic        start_crossing;
  logic        local_access;
  logic        crossing_done;
  logic        bank_read_done;
  logic [31:0] local_read_data;
  logic [7:0]  slice_write;
  logic [7:0]  slice_clk;

  dms_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(reg_clk),
    .async_in(acknowledge_level),
    .sync_out(acknowledge)
  );

  // Decode
  assign core_access = reg_addr >= REG_CONTROL && reg_addr <= REG_FRAMING_BREAKS;
  assign staging_access = reg_addr[7:3] == REG_BANK_DATA[7:3];
  assign start_crossing = state == IDLE && reg_req && core_access && !acknowledge;
  assign local_access = state == IDLE && reg_req && !core_access;
  assign crossing_done = state == CROSSING && acknowledge;
  assign bank_read_done = crossing_done && payload_write && payload_index == REG_BANK_READ[2:0];

  always_comb begin
    local_read_data = 32'd0;
    if (reg_addr == REG_IDENT) begin
      local_read_data = IDENT_VALUE;
    end else if (staging_access) begin
      local_read_data = staging_word[32 * reg_addr[2:0] +: 32];
    end
  end

  // Handshake
  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      state <= IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_crossing) begin
            request_level <= 1'b1;
            state <= CROSSING;
          end else if (local_access) begin
            reg_ack <= 1'b1;
            state <= HOLD;
          end
        end

        CROSSING: begin
          if (acknowledge) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            state <= HOLD;
          end
        end

        HOLD: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Crossing payload, held until the next crossing
  always_ff @(posedge reg_clk) begin
    if (start_crossing) begin
      payload_write <= reg_write;
      payload_index <= reg_addr[2:0];
      payload_data <= reg_wdata[9:0];
    end
  end

  // Read data
  always_ff @(posedge reg_clk) begin
    if (local_access) begin
      reg_rdata <= local_read_data;
    end else if (crossing_done && !payload_write) begin
      reg_rdata <= result_word[31:0];
    end
  end

  // Staging word. Its gates leave the reset out of their enables, because
  // the word has no reset and must keep its contents through a register
  // port reset, and a crossing in flight may still read it.
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    assign slice_write[slice] = local_access && reg_write && staging_access && reg_addr[2:0] == slice;

    dms_clock_gate u_gate (
      .clk(reg_clk),
      .enable(slice_write[slice] | bank_read_done),
      .test_enable(scan_en),
      .gated_clk(slice_clk[slice])
    );

    always_ff @(posedge slice_clk[slice]) begin
      staging_word[32 * slice +: 32] <= bank_read_done ? result_word[32 * slice +: 32] : reg_wdata;
    end
  end

endmodule
