// Cycle-by-cycle toggle and access counts, bound into the RTL for the workload run

// Toggles of one bus, split by the class of each cycle
module dms_toggle_activity #(
  parameter int    BITS = 1,
  parameter string ITEM = "",
  parameter string CLASSES = "idle,weight,other",
  parameter int    KINDS = 3
) (
  input logic            clk,
  input logic [BITS-1:0] value,
  input logic [1:0]      kind
);

  longint          cycles = 0;
  longint          class_cycles [4] = '{0, 0, 0, 0};
  longint          class_toggles [4] = '{0, 0, 0, 0};
  logic [BITS-1:0] last_value = 'x;

  always @(posedge clk) begin
    int index;
    index = $isunknown(kind) ? 0 : int'(kind);
    cycles++;
    class_cycles[index]++;
    class_toggles[index] += $countones(value ^ last_value);
    last_value = value;
  end

  final begin
    string counts;
    counts = "";
    for (int k = 0; k < KINDS; k++) begin
      counts = {counts, (k == 0) ? "" : ",", $sformatf("%0d/%0d", class_cycles[k], class_toggles[k])};
    end
    $display("ACTIVITY toggles %m %s bits=%0d cycles=%0d classes=%s counts=%s", ITEM, BITS, cycles, CLASSES, counts);
  end

endmodule

// Accesses and pin toggles of one single-port SRAM. The consumer flag tells
// whether the register behind the macro loads its read data in this cycle.
module dms_sram_activity #(
  parameter int    ADDRESS_BITS = 8,
  parameter int    DATA_BITS = 64,
  parameter string NAME = ""
) (
  input logic                    clk,
  input logic                    enable,
  input logic                    write,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [DATA_BITS-1:0]    write_data,
  input logic                    consumed
);

  longint                  cycles = 0;
  longint                  enabled = 0;
  longint                  writes = 0;
  longint                  reads = 0;
  longint                  reads_consumed = 0;
  longint                  reads_dropped = 0;
  longint                  address_idle = 0;
  longint                  address_enabled = 0;
  longint                  data_no_write = 0;
  longint                  data_write = 0;
  logic                    last_read = 1'b0;
  logic [ADDRESS_BITS-1:0] last_address = 'x;
  logic [DATA_BITS-1:0]    last_data = 'x;

  always @(posedge clk) begin
    logic on;
    logic writing;
    int   address_toggles;
    int   data_toggles;
    on = enable === 1'b1;
    writing = on && write === 1'b1;
    cycles++;

    // The data of last cycle's read is on the macro's outputs now
    if (last_read) begin
      if (consumed === 1'b1) begin
        reads_consumed++;
      end else begin
        reads_dropped++;
      end
    end

    if (on) begin
      enabled++;
    end
    if (writing) begin
      writes++;
    end
    if (on && !writing) begin
      reads++;
    end

    address_toggles = $countones(address ^ last_address);
    data_toggles = $countones(write_data ^ last_data);
    if (on) begin
      address_enabled += address_toggles;
    end else begin
      address_idle += address_toggles;
    end
    if (writing) begin
      data_write += data_toggles;
    end else begin
      data_no_write += data_toggles;
    end

    last_read = on && !writing;
    last_address = address;
    last_data = write_data;
  end

  // A read in the last cycle of the run has no consumer after it
  final begin
    if (last_read) begin
      reads_dropped++;
    end
    $display("ACTIVITY sram %m %s cycles=%0d enable=%0d write=%0d read=%0d read_consumed=%0d read_dropped=%0d address_bits=%0d address_idle=%0d address_enabled=%0d data_bits=%0d data_no_write=%0d data_write=%0d",
             NAME, cycles, enabled, writes, reads, reads_consumed, reads_dropped, ADDRESS_BITS, address_idle,
             address_enabled, DATA_BITS, data_no_write, data_write);
  end

endmodule

// One MAC lane. A product is used when the accumulator takes it, so the
// operands of a cycle are judged by the accumulator enable of the next one.
module dms_lane_activity
  import dms_pkg::*;
(
  input logic                 clk,
  input logic [7:0]           activation,
  input logic [7:0]           weight,
  input logic [11:0]          product_low,
  input logic [11:0]          product_high,
  input logic [ACC_WIDTH:0]   sum,
  input logic [ACC_WIDTH-1:0] accumulator,
  input logic                 acc_enable,
  input logic                 acc_clear
);

  longint cycles = 0;
  longint accumulating = 0;
  longint zero_activation = 0;
  longint zero_weight = 0;
  longint activation_used = 0;
  longint activation_dropped = 0;
  longint weight_used = 0;
  longint weight_dropped = 0;
  longint product_used = 0;
  longint product_dropped = 0;
  longint sum_used = 0;
  longint sum_dropped = 0;
  longint accumulator_loaded = 0;
  longint accumulator_held = 0;

  logic [7:0]           last_activation = 'x;
  logic [7:0]           last_weight = 'x;
  logic [23:0]          last_product = 'x;
  logic [ACC_WIDTH:0]   last_sum = 'x;
  logic [ACC_WIDTH-1:0] last_accumulator = 'x;
  logic                 last_enable = 1'b0;
  int                   pending_activation = 0;
  int                   pending_weight = 0;

  always @(posedge clk) begin
    logic used;
    logic kept;
    int   toggles;
    used = acc_enable === 1'b1;
    kept = used && acc_clear === 1'b0;
    cycles++;

    // Operands of the cycle before
    if (used) begin
      accumulating++;
      activation_used += pending_activation;
      weight_used += pending_weight;
      if (last_activation === 8'd0) begin
        zero_activation++;
      end
      if (last_weight === 8'd0) begin
        zero_weight++;
      end
    end else begin
      activation_dropped += pending_activation;
      weight_dropped += pending_weight;
    end
    pending_activation = $countones(activation ^ last_activation);
    pending_weight = $countones(weight ^ last_weight);

    // Product registers and adder of this cycle
    toggles = $countones({product_high, product_low} ^ last_product);
    if (used) begin
      product_used += toggles;
    end else begin
      product_dropped += toggles;
    end

    toggles = $countones(sum ^ last_sum);
    if (kept) begin
      sum_used += toggles;
    end else begin
      sum_dropped += toggles;
    end

    // Accumulator, loaded at the edge before this cycle or not
    toggles = $countones(accumulator ^ last_accumulator);
    if (last_enable) begin
      accumulator_loaded += toggles;
    end else begin
      accumulator_held += toggles;
    end

    last_activation = activation;
    last_weight = weight;
    last_product = {product_high, product_low};
    last_sum = sum;
    last_accumulator = accumulator;
    last_enable = used;
  end

  // The operands of the last cycle feed no product
  final begin
    activation_dropped += pending_activation;
    weight_dropped += pending_weight;
    $display("ACTIVITY lane %m cycles=%0d accumulating=%0d zero_activation=%0d zero_weight=%0d activation=%0d/%0d weight=%0d/%0d product=%0d/%0d sum=%0d/%0d accumulator=%0d/%0d",
             cycles, accumulating, zero_activation, zero_weight, activation_used, activation_dropped,
             weight_used, weight_dropped, product_used, product_dropped, sum_used, sum_dropped,
             accumulator_loaded, accumulator_held);
  end

endmodule

// Lane weight registers, by whether they were clocked at the edge before
module dms_lane_weight_activity (
  input logic        clk,
  input logic        reset,
  input logic        weight_load,
  input logic        half_advance,
  input logic [63:0] weight_high,
  input logic [63:0] weight_half
);

  logic [1:0] high_class = 2'd0;
  logic [1:0] half_class = 2'd0;

  always @(posedge clk) begin
    high_class <= (weight_load === 1'b1) ? 2'd1 : (reset === 1'b1) ? 2'd2 : 2'd0;
    half_class <= (weight_load === 1'b1) ? 2'd1 : (half_advance === 1'b1) ? 2'd2 : (reset === 1'b1) ? 2'd3 : 2'd0;
  end

  dms_toggle_activity #(
    .BITS(64),
    .ITEM("weight_high"),
    .CLASSES("held,beat,reset")
  ) u_high (
    .clk(clk),
    .value(weight_high),
    .kind(high_class)
  );

  dms_toggle_activity #(
    .BITS(64),
    .ITEM("weight_half"),
    .CLASSES("held,beat,advance,reset"),
    .KINDS(4)
  ) u_half (
    .clk(clk),
    .value(weight_half),
    .kind(half_class)
  );

endmodule

// Weight bus, its input register and the seven SRAMs of one partition
module dms_partition_activity
  import dms_pkg::*;
  import dms_config_pkg::*;
(
  input logic                    clk,
  input logic                    weight_valid,
  input logic [1:0]              weight_kind,
  input logic [127:0]            weight_data,
  input logic                    weight_valid_q,
  input logic [1:0]              weight_kind_q,
  input logic [127:0]            weight_data_q,
  input logic                    data_load,
  input logic [READ_BUFFERS-1:0] data_select,
  input logic                    word_load,
  input logic [1:0]              input_enable,
  input logic [1:0]              input_write,
  input logic [1:0][7:0]         input_address,
  input logic [63:0]             input_data,
  input logic [1:0]              activation_enable,
  input logic [1:0]              activation_write,
  input logic [1:0][7:0]         activation_address,
  input logic                    skip_1_enable,
  input logic                    skip_1_write,
  input logic [7:0]              skip_1_address,
  input logic [63:0]             word_data,
  input logic                    skip_2_enable,
  input logic                    skip_2_write,
  input logic [7:0]              skip_2_address,
  input logic [31:0]             skip_2_data,
  input logic                    output_enable,
  input logic                    output_write,
  input logic [7:0]              output_address,
  input logic [31:0]             output_data
);

  function automatic logic [1:0] beat_class(input logic valid, input logic [1:0] kind);
    if (valid !== 1'b1) begin
      return 2'd0;
    end
    return (kind === KIND_WEIGHT) ? 2'd1 : 2'd2;
  endfunction

  // Weight bus at the pins and in the input register
  dms_toggle_activity #(
    .BITS(128),
    .ITEM("weight_data")
  ) u_weight_pins (
    .clk(clk),
    .value(weight_data),
    .kind(beat_class(weight_valid, weight_kind))
  );

  dms_toggle_activity #(
    .BITS(128),
    .ITEM("weight_data_q")
  ) u_weight_register (
    .clk(clk),
    .value(weight_data_q),
    .kind(beat_class(weight_valid_q, weight_kind_q))
  );

  // SRAMs, with the register that takes each one's read data
  logic read_taken;

  assign read_taken = data_load === 1'b1;

  dms_sram_activity #(
    .NAME("u_input_buffer_0")
  ) u_input_buffer_0 (
    .clk(clk),
    .enable(input_enable[0]),
    .write(input_write[0]),
    .address(input_address[0]),
    .write_data(input_data),
    .consumed(read_taken && data_select[READ_INPUT_0])
  );

  dms_sram_activity #(
    .NAME("u_input_buffer_1")
  ) u_input_buffer_1 (
    .clk(clk),
    .enable(input_enable[1]),
    .write(input_write[1]),
    .address(input_address[1]),
    .write_data(input_data),
    .consumed(read_taken && data_select[READ_INPUT_1])
  );

  dms_sram_activity #(
    .NAME("u_activation_buffer_0")
  ) u_activation_buffer_0 (
    .clk(clk),
    .enable(activation_enable[0]),
    .write(activation_write[0]),
    .address(activation_address[0]),
    .write_data(word_data),
    .consumed(read_taken && data_select[READ_A])
  );

  dms_sram_activity #(
    .NAME("u_activation_buffer_1")
  ) u_activation_buffer_1 (
    .clk(clk),
    .enable(activation_enable[1]),
    .write(activation_write[1]),
    .address(activation_address[1]),
    .write_data(word_data),
    .consumed(read_taken && data_select[READ_B])
  );

  dms_sram_activity #(
    .NAME("u_skip_buffer_1")
  ) u_skip_buffer_1 (
    .clk(clk),
    .enable(skip_1_enable),
    .write(skip_1_write),
    .address(skip_1_address),
    .write_data(word_data),
    .consumed(read_taken && data_select[READ_SKIP_1])
  );

  dms_sram_activity #(
    .DATA_BITS(32),
    .NAME("u_skip_buffer_2")
  ) u_skip_buffer_2 (
    .clk(clk),
    .enable(skip_2_enable),
    .write(skip_2_write),
    .address(skip_2_address),
    .write_data(skip_2_data),
    .consumed(read_taken && data_select[READ_SKIP_2])
  );

  dms_sram_activity #(
    .DATA_BITS(32),
    .NAME("u_output_buffer")
  ) u_output_buffer (
    .clk(clk),
    .enable(output_enable),
    .write(output_write),
    .address(output_address),
    .write_data(output_data),
    .consumed(word_load)
  );

endmodule

// Weight broadcast trunk and the four weight banks of the top
module dms_top_activity
  import dms_pkg::*;
(
  input logic              clk,
  input logic [4:0]        segment_valid,
  input logic [4:0][1:0]   segment_kind,
  input logic [4:0][127:0] segment_data,
  input logic [3:0]        bank_enable,
  input logic              bank_write,
  input logic [7:0]        bank_address,
  input logic [255:0]      bank_write_data,
  input logic              bus_pending,
  input logic              fields_pending,
  input logic              host_read_wait,
  input logic [1:0]        read_bank
);

  localparam string SEGMENTS [5] = '{"sequencer", "s0", "s1", "pair_0", "pair_1"};
  localparam string BANKS [4] = '{"u_weight_bank_0", "u_weight_bank_1", "u_weight_bank_2", "u_weight_bank_3"};

  for (genvar s = 0; s < 5; s++) begin : g_segments
    logic [1:0] beat;

    assign beat = (segment_valid[s] !== 1'b1) ? 2'd0 : (segment_kind[s] === KIND_WEIGHT) ? 2'd1 : 2'd2;

    dms_toggle_activity #(
      .BITS(128),
      .ITEM(SEGMENTS[s])
    ) u_segment (
      .clk(clk),
      .value(segment_data[s]),
      .kind(beat)
    );
  end

  // A bank read is taken by the weight bus register, by the descriptor
  // fields or by the register port's result word, from the bank it names
  logic read_taken;

  assign read_taken = bus_pending === 1'b1 || fields_pending === 1'b1 || host_read_wait === 1'b1;

  for (genvar b = 0; b < 4; b++) begin : g_banks
    dms_sram_activity #(
      .DATA_BITS(256),
      .NAME(BANKS[b])
    ) u_bank (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write),
      .address(bank_address),
      .write_data(bank_write_data),
      .consumed(read_taken && read_bank === 2'(b))
    );
  end

endmodule

`ifdef DMS_ACTIVITY_PARTITION

bind dms_lane dms_lane_activity u_activity (
  .clk(clk),
  .activation(activation),
  .weight(weight),
  .product_low(product_low),
  .product_high(product_high),
  .sum(sum),
  .accumulator(accumulator),
  .acc_enable(acc_enable),
  .acc_clear(acc_clear)
);

bind dms_lane_array dms_lane_weight_activity u_weight_activity (
  .clk(clk),
  .reset(reset),
  .weight_load(weight_load),
  .half_advance(half_advance),
  .weight_high(weight_high),
  .weight_half(weight_half)
);

bind dms_partition dms_partition_activity u_activity (
  .clk(clk),
  .weight_valid(weight_valid),
  .weight_kind(weight_kind),
  .weight_data(weight_data),
  .weight_valid_q(weight_valid_q),
  .weight_kind_q(weight_kind_q),
  .weight_data_q(weight_data_q),
  .data_load(data_load),
  .data_select(data_select),
  .word_load(word_load),
  .input_enable(input_enable),
  .input_write(input_write),
  .input_address(input_address),
  .input_data(input_data),
  .activation_enable(activation_enable),
  .activation_write(activation_write),
  .activation_address(activation_address),
  .skip_1_enable(skip_1_enable),
  .skip_1_write(skip_1_write),
  .skip_1_address(skip_1_address),
  .word_data(word_data),
  .skip_2_enable(skip_2_enable),
  .skip_2_write(skip_2_write),
  .skip_2_address(skip_2_request_address),
  .skip_2_data(skip_2_data),
  .output_enable(output_enable),
  .output_write(output_write),
  .output_address(output_request_address),
  .output_data(output_data)
);

`endif

`ifdef DMS_ACTIVITY_TOP

bind dms_top dms_top_activity u_activity (
  .clk(clk),
  .segment_valid({pair_1_weight_valid, pair_0_weight_valid, s1_weight_valid, s0_weight_valid, top_weight_valid}),
  .segment_kind({pair_1_weight_kind, pair_0_weight_kind, s1_weight_kind, s0_weight_kind, top_weight_kind}),
  .segment_data({pair_1_weight_data, pair_0_weight_data, s1_weight_data, s0_weight_data, top_weight_data}),
  .bank_enable(bank_enable),
  .bank_write(bank_write),
  .bank_address(bank_address),
  .bank_write_data(bank_write_data),
  .bus_pending(u_sequencer.bus_pending),
  .fields_pending(u_sequencer.fields_pending),
  .host_read_wait(u_core_registers.state == u_core_registers.READ_WAIT),
  .read_bank(u_sequencer.read_bank)
);

`endif
