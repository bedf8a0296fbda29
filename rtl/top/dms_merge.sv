// Output merge. The results of each tile are fetched with eight drain
// commands to its partition and arrive on the row chain of that partition
// (north for even, south for odd), each row into its own FIFO. A drain is
// asked for only when its FIFO has room for the burst and for every word
// still in flight, and a row switches partition only when it has nothing in
// flight. The FIFOs are emptied into the output port in tile order.
module dms_merge
  import dms_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Row chain ends, from partitions 0 and 1
  input  logic        north_valid,
  input  logic [63:0] north_data,
  input  logic        south_valid,
  input  logic [63:0] south_data,

  // Finished batches from the sequencer
  input  logic        results_ready,
  input  logic [3:0]  results_tile_count,
  input  logic        results_frame_end,
  output logic        drained,

  // Drain commands
  output logic        drain_request,
  output logic [2:0]  drain_target,
  input  logic        drain_grant,

  // Output port register
  output logic        rgb_valid,
  input  logic        rgb_ready,
  output logic [63:0] rgb_data,
  output logic        rgb_last
);

  localparam int FIFO_DEPTH = 32;
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH) + 1;

  // Merge input registers
  logic        north_input_valid;
  logic [63:0] north_input_data;
  logic        south_input_valid;
  logic [63:0] south_input_data;

  // Row FIFOs
  logic [1:0]                  fifo_pop;
  logic [1:0]                  fifo_head_valid;
  logic [1:0][63:0]            fifo_head_data;
  logic [1:0][COUNT_WIDTH-1:0] fifo_count;

  // Drain issue
  logic [1:0][COUNT_WIDTH-1:0] in_flight;
  logic [1:0][2:0]             row_partition;
  logic                        issue_active;
  logic [2:0]                  issue_tile;
  logic [2:0]                  issue_burst;
  logic [2:0]                  issue_last_tile;
  logic                        issue_row;
  logic                        room;
  logic                        path_clear;
  logic [1:0]                  arrival;

  // Output order
  logic       order_valid;
  logic [2:0] order_last_tile;
  logic       order_frame_end;
  logic       order_pop;
  logic [2:0] output_tile;
  logic [6:0] output_word;
  logic       output_row;
  logic       port_load;
  logic       take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      north_input_valid <= 1'b0;
      south_input_valid <= 1'b0;
    end else begin
      north_input_valid <= north_valid;
      south_input_valid <= south_valid;
    end
  end

  always_ff @(posedge clk) begin
    north_input_data <= north_data;
    south_input_data <= south_data;
  end

  dms_merge_fifo #(
    .DEPTH(FIFO_DEPTH),
    .WIDTH(64)
  ) u_north_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_valid(north_input_valid),
    .write_data(north_input_data),
    .pop(fifo_pop[0]),
    .head_valid(fifo_head_valid[0]),
    .head_data(fifo_head_data[0]),
    .count(fifo_count[0])
  );

  dms_merge_fifo #(
    .DEPTH(FIFO_DEPTH),
    .WIDTH(64)
  ) u_south_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_valid(south_input_valid),
    .write_data(south_input_data),
    .pop(fifo_pop[1]),
    .head_valid(fifo_head_valid[1]),
    .head_data(fifo_head_data[1]),
    .count(fifo_count[1])
  );

  // Drain issue. The request is registered and dropped for a cycle after
  // each grant, so it always rests on counts that include every grant.
  assign issue_row = issue_tile[0];
  assign room = {1'b0, fifo_count[issue_row]} + {1'b0, in_flight[issue_row]} <= (COUNT_WIDTH + 1)'(FIFO_DEPTH - BURST_WORDS);
  assign path_clear = row_partition[issue_row] == issue_tile || in_flight[issue_row] == '0;
  assign drain_target = issue_tile;
  assign arrival = {south_input_valid, north_input_valid};
  assign drained = !issue_active && in_flight[0] == '0 && in_flight[1] == '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_request <= 1'b0;
      issue_active <= 1'b0;
      issue_tile <= 3'd0;
      issue_burst <= 3'd0;
      in_flight <= '0;
    end else begin
      drain_request <= issue_active & room & path_clear & !drain_grant;

      if (results_ready) begin
        issue_active <= 1'b1;
        issue_tile <= 3'd0;
        issue_burst <= 3'd0;
        issue_last_tile <= results_tile_count[2:0] - 3'd1;
      end

      if (drain_grant) begin
        issue_burst <= issue_burst + 3'd1;
        if (issue_burst == 3'(BURSTS_PER_TILE - 1)) begin
          issue_tile <= issue_tile + 3'd1;
          if (issue_tile == issue_last_tile) begin
            issue_active <= 1'b0;
          end
        end
      end

      for (int row = 0; row < 2; row++) begin
        in_flight[row] <= in_flight[row]
                          + ((drain_grant && issue_row == row[0]) ? COUNT_WIDTH'(BURST_WORDS) : '0)
                          - COUNT_WIDTH'(arrival[row]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_grant) begin
      row_partition[issue_row] <= issue_tile;
    end
  end

  // Output order, one record per finished batch
  dms_queue #(
    .WIDTH(4),
    .DEPTH(2)
  ) u_order_queue (
    .clk(clk),
    .reset_n(reset_n),
    .push(results_ready),
    .push_data({results_tile_count[2:0] - 3'd1, results_frame_end}),
    .pop(order_pop),
    .head_valid(order_valid),
    .head_data({order_last_tile, order_frame_end})
  );

  assign output_row = output_tile[0];
  assign port_load = !rgb_valid | rgb_ready;
  assign take = port_load & order_valid & fifo_head_valid[output_row];
  assign fifo_pop = {take & output_row, take & !output_row};
  assign order_pop = take && output_word == 7'(TILE_WORDS - 1) && output_tile == order_last_tile;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_tile <= 3'd0;
      output_word <= 7'd0;
      rgb_valid <= 1'b0;
      rgb_last <= 1'b0;
    end else begin
      if (take) begin
        output_word <= output_word + 7'd1;
        if (output_word == 7'(TILE_WORDS - 1)) begin
          output_tile <= order_pop ? 3'd0 : output_tile + 3'd1;
        end
      end

      if (port_load) begin
        rgb_valid <= take;
        rgb_last <= order_pop & order_frame_end;
      end
    end
  end

  // The data register follows the head whenever the port is free, since
  // rgb_data only counts with rgb_valid. This keeps the FIFO state out of its
  // enable.
  always_ff @(posedge clk) begin
    if (port_load) begin
      rgb_data <= fifo_head_data[output_row];
    end
  end

endmodule
