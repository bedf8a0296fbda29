diff -ruN a/rtl/top/dms_core_registers.sv b/rtl/top/dms_core_registers.sv
--- a/rtl/top/dms_core_registers.sv
+++ b/rtl/top/dms_core_registers.sv
@@ -22,6 +22,8 @@
   output logic         run,
   input  logic         busy,
   input  logic [15:0]  batch_count,
+  input  logic         count_wrapped,
+  output logic         count_clear,
   input  logic         framing_break,
 
   // Bank access through the sequencer
@@ -81,7 +83,7 @@
   // Decode of the held access
   assign bank_operation = hold_write && (hold_index == REG_BANK_WRITE[2:0] || hold_index == REG_BANK_READ[2:0]);
   assign bank_read = hold_index == REG_BANK_READ[2:0];
-  assign status = {batch_count, 12'd0, framing, run, error, busy};
+  assign status = {batch_count, 11'd0, count_wrapped, framing, run, error, busy};
 
   always_comb begin
     case (hold_index)
@@ -173,6 +175,10 @@
     end
   end
 
+  // Batch count clear: bit 2 of an ERROR_CLEAR write clears the batch count
+  // and its wrapped bit in the sequencer, in the cycle the write is carried out
+  assign count_clear = state == EXECUTE && hold_write && hold_index == REG_ERROR_CLEAR[2:0] && hold_data[2];
+
   // Held access
   always_ff @(posedge clk) begin
     if (state == COPY) begin
diff -ruN a/rtl/top/dms_sequencer.sv b/rtl/top/dms_sequencer.sv
--- a/rtl/top/dms_sequencer.sv
+++ b/rtl/top/dms_sequencer.sv
@@ -35,6 +35,8 @@
   // Status
   output logic             busy,
   output logic [15:0]      batch_count,
+  output logic             count_wrapped,
+  input  logic             count_clear,
 
   // Register port access to the banks
   input  logic             host_bank_enable,
@@ -73,6 +75,7 @@
   state_t state;
 
   // Batch in flight
+  logic       batch_done;
   logic       current_buffer;
   logic [3:0] current_tile_count;
   logic       current_frame_end;
@@ -265,7 +268,6 @@
     if (!reset_n) begin
       state <= IDLE;
       busy <= 1'b0;
-      batch_count <= 16'd0;
       layer_index <= 4'd0;
       second_cycle <= 1'b0;
     end else begin
@@ -341,7 +343,6 @@
         FINISH: begin
           if (merge_drained) begin
             busy <= 1'b0;
-            batch_count <= batch_count + 16'd1;
             state <= IDLE;
           end
         end
@@ -353,6 +354,27 @@
     end
   end
 
+  // Batch count and its wrapped bit. A clear and a completion in the same
+  // cycle: the clear acts first and the completion counts, so the count ends
+  // at 1 and the wrapped bit at 0. The wrapped bit is set when the count
+  // passes from 0xFFFF to 0 and held until a clear or a core reset.
+  assign batch_done = state == FINISH && merge_drained;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      batch_count <= 16'd0;
+      count_wrapped <= 1'b0;
+    end else if (count_clear) begin
+      batch_count <= {15'd0, batch_done};
+      count_wrapped <= 1'b0;
+    end else if (batch_done) begin
+      batch_count <= batch_count + 16'd1;
+      if (batch_count == 16'hFFFF) begin
+        count_wrapped <= 1'b1;
+      end
+    end
+  end
+
   // Batch record
   always_ff @(posedge clk) begin
     if (batch_take) begin
diff -ruN a/rtl/top/dms_top.sv b/rtl/top/dms_top.sv
--- a/rtl/top/dms_top.sv
+++ b/rtl/top/dms_top.sv
@@ -74,6 +74,8 @@
   logic         results_frame_end;
   logic         busy;
   logic [15:0]  batch_count;
+  logic         count_wrapped;
+  logic         count_clear;
   logic         framing_break;
   logic         host_bank_enable;
   logic         host_bank_write;
@@ -200,6 +202,8 @@
     .run(run),
     .busy(busy),
     .batch_count(batch_count),
+    .count_wrapped(count_wrapped),
+    .count_clear(count_clear),
     .framing_break(framing_break),
     .host_bank_enable(host_bank_enable),
     .host_bank_write(host_bank_write),
@@ -258,6 +262,8 @@
     .results_frame_end(results_frame_end),
     .busy(busy),
     .batch_count(batch_count),
+    .count_wrapped(count_wrapped),
+    .count_clear(count_clear),
     .host_bank_enable(host_bank_enable),
     .host_bank_write(host_bank_write),
     .host_bank_address(host_bank_address),
