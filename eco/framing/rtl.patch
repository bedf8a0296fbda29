diff -ruN a/rtl/dms_pkg.sv b/rtl/dms_pkg.sv
--- a/rtl/dms_pkg.sv
+++ b/rtl/dms_pkg.sv
@@ -84,6 +84,7 @@
   localparam logic [7:0] REG_ERROR_CLEAR = 8'h03;
   localparam logic [7:0] REG_BANK_WRITE = 8'h04;
   localparam logic [7:0] REG_BANK_READ = 8'h05;
+  localparam logic [7:0] REG_FRAMING_BREAKS = 8'h06;
   localparam logic [7:0] REG_BANK_DATA = 8'h08;
   localparam logic [31:0] IDENT_VALUE = 32'h444D_5301;
 
diff -ruN a/rtl/top/dms_core_registers.sv b/rtl/top/dms_core_registers.sv
--- a/rtl/top/dms_core_registers.sv
+++ b/rtl/top/dms_core_registers.sv
@@ -22,6 +22,7 @@
   output logic         run,
   input  logic         busy,
   input  logic [15:0]  batch_count,
+  input  logic         framing_break,
 
   // Bank access through the sequencer
   output logic         host_bank_enable,
@@ -43,6 +44,9 @@
   logic [2:0]  settle_count;
   logic        settled;
   logic        error;
+  logic        framing;
+  logic [15:0] framing_count;
+  logic        framing_clear;
   logic        hold_write;
   logic [2:0]  hold_index;
   logic [9:0]  hold_data;
@@ -77,12 +81,13 @@
   // Decode of the held access
   assign bank_operation = hold_write && (hold_index == REG_BANK_WRITE[2:0] || hold_index == REG_BANK_READ[2:0]);
   assign bank_read = hold_index == REG_BANK_READ[2:0];
-  assign status = {batch_count, 13'd0, run, error, busy};
+  assign status = {batch_count, 12'd0, framing, run, error, busy};
 
   always_comb begin
     case (hold_index)
       REG_CONTROL[2:0]: read_value = {31'd0, run};
       REG_STATUS[2:0]: read_value = status;
+      REG_FRAMING_BREAKS[2:0]: read_value = {16'd0, framing_count};
       default: read_value = 32'd0;
     endcase
   end
@@ -149,6 +154,25 @@
     end
   end
 
+  // Framing status and break count. A break in the cycle of a clear wins,
+  // so the bit ends set and the count at 1.
+  assign framing_clear = state == EXECUTE && hold_write && hold_index == REG_ERROR_CLEAR[2:0] && hold_data[1];
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      framing <= 1'b0;
+      framing_count <= 16'd0;
+    end else if (framing_clear) begin
+      framing <= framing_break;
+      framing_count <= {15'd0, framing_break};
+    end else if (framing_break) begin
+      framing <= 1'b1;
+      if (framing_count != 16'hFFFF) begin
+        framing_count <= framing_count + 16'd1;
+      end
+    end
+  end
+
   // Held access
   always_ff @(posedge clk) begin
     if (state == COPY) begin
diff -ruN a/rtl/top/dms_dispatcher.sv b/rtl/top/dms_dispatcher.sv
--- a/rtl/top/dms_dispatcher.sv
+++ b/rtl/top/dms_dispatcher.sv
@@ -38,7 +38,10 @@
 
   // Input buffer released by the sequencer
   input  logic        buffer_free,
-  input  logic        buffer_free_index
+  input  logic        buffer_free_index,
+
+  // One pulse for each break of the framing
+  output logic        framing_break
 );
 
   logic        head_valid;
@@ -66,6 +69,7 @@
   logic        close_batch;
   logic [3:0]  close_count;
   logic        close_frame_end;
+  logic        break_seen;
 
   // Port buffer
   dms_skid_buffer #(
@@ -169,6 +173,19 @@
     end
   end
 
+  // Framing breaks. A beat with both raw_first and raw_last that breaks an
+  // open frame is seen twice, first as break_first and then, still at the
+  // head, as break_last. It is counted only at break_last, so it is one break.
+  assign break_seen = (break_first & !head_last) | break_last;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      framing_break <= 1'b0;
+    end else begin
+      framing_break <= break_seen;
+    end
+  end
+
   // Tile bus output register
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff -ruN a/rtl/top/dms_register_port.sv b/rtl/top/dms_register_port.sv
--- a/rtl/top/dms_register_port.sv
+++ b/rtl/top/dms_register_port.sv
@@ -54,7 +54,7 @@
   );
 
   // Decode
-  assign core_access = reg_addr >= REG_CONTROL && reg_addr <= REG_BANK_READ;
+  assign core_access = reg_addr >= REG_CONTROL && reg_addr <= REG_FRAMING_BREAKS;
   assign staging_access = reg_addr[7:3] == REG_BANK_DATA[7:3];
   assign start_crossing = state == IDLE && reg_req && core_access && !acknowledge;
   assign local_access = state == IDLE && reg_req && !core_access;
diff -ruN a/rtl/top/dms_top.sv b/rtl/top/dms_top.sv
--- a/rtl/top/dms_top.sv
+++ b/rtl/top/dms_top.sv
@@ -74,6 +74,7 @@
   logic         results_frame_end;
   logic         busy;
   logic [15:0]  batch_count;
+  logic         framing_break;
   logic         host_bank_enable;
   logic         host_bank_write;
   logic [9:0]   host_bank_address;
@@ -199,6 +200,7 @@
     .run(run),
     .busy(busy),
     .batch_count(batch_count),
+    .framing_break(framing_break),
     .host_bank_enable(host_bank_enable),
     .host_bank_write(host_bank_write),
     .host_bank_address(host_bank_address),
@@ -228,7 +230,8 @@
     .batch_frame_end(batch_frame_end),
     .batch_take(batch_take),
     .buffer_free(buffer_free),
-    .buffer_free_index(buffer_free_index)
+    .buffer_free_index(buffer_free_index),
+    .framing_break(framing_break)
   );
 
   assign raw_ready = dispatcher_ready & core_reset_n;
