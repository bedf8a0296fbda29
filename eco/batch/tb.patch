diff -ruN a/tb/dms_tb.sv b/tb/dms_tb.sv
--- a/tb/dms_tb.sv
+++ b/tb/dms_tb.sv
@@ -221,6 +221,7 @@
       "overflow": test_overflow();
       "framing_count": test_framing_count();
       "framing_saturation": test_framing_saturation();
+      "batch_count": test_batch_count();
       "case": test_case();
       default: bench_fail({"unknown test '", test_name, "'"});
     endcase
@@ -304,7 +305,7 @@
       @(posedge clk);
     end
     u_host.wait_status(STATUS_BUSY, 1'b0, 5000, what);
-    u_host.expect_read(STATUS, {16'(batches_since_reset), 16'd0}, 32'hFFFF_0003, {what, ", STATUS at the end"});
+    u_host.expect_read(STATUS, {16'(batches_since_reset), 16'd0}, 32'hFFFF_FFF3, {what, ", STATUS at the end"});
     $display("%0.3f ns: %s passed, %0d output beats, %0d with rgb_last", $realtime, what,
              u_sink.received, u_sink.last_count);
   endtask
@@ -933,4 +934,7 @@
   // Runs of the framing-break count
   `include "dms_tb_framing.svh"
 
+  // Runs of the batch count clear
+  `include "dms_tb_batch.svh"
+
 endmodule
diff -ruN a/tb/dms_tb_framing.svh b/tb/dms_tb_framing.svh
--- a/tb/dms_tb_framing.svh
+++ b/tb/dms_tb_framing.svh
@@ -4,8 +4,8 @@
   localparam int STATUS_FRAMING = 3;
   localparam logic [31:0] FRAMING_MASK = 32'h0000_000A;
 
-  // steps.hex: ten words a step, ended by a step of all ones
-  localparam int STEP_WORDS = 10;
+  // steps.hex: twelve words a step, ended by a step of all ones
+  localparam int STEP_WORDS = 12;
   localparam int STEP_LIMIT = 64;
   localparam logic [31:0] STEP_END = 32'hFFFF_FFFF;
 
@@ -38,6 +38,8 @@
     int count_after;
     bit framing_after;
     int at;
+    int batches;
+    int batches_after;
   } framing_step_t;
 
   logic [31:0] step_words [0:STEP_WORDS*STEP_LIMIT-1];
@@ -77,6 +79,8 @@
     step.count_after = int'(step_words[base + 7]);
     step.framing_after = step_words[base + 8][0];
     step.at = int'(step_words[base + 9]);
+    step.batches = int'(step_words[base + 10]);
+    step.batches_after = int'(step_words[base + 11]);
     return step;
   endfunction
 
@@ -244,6 +248,36 @@
     end
   endtask
 
+  // Batches of the loaded case that beats before STOP close
+  function automatic int closed_batches(input int stop);
+    int closed;
+    closed = 0;
+    for (int b = 0; b < u_source.batch_count; b++) begin
+      if (u_source.batch_close_beat[b] < stop) begin
+        closed++;
+      end
+    end
+    return closed;
+  endfunction
+
+  // ERROR_CLEAR bit 2 also clears the batch count. Every batch that the
+  // segments so far have closed must complete first, so that the count
+  // before and after the write is the model's, and the count at the end of
+  // the case takes only the batches still to come.
+  task automatic clear_with_count(input framing_step_t step, input string what);
+    int closed;
+    closed = closed_batches(step.stop);
+    if (closed > 0) begin
+      while (u_sink.expected_index <= u_source.batch_first_beat[closed - 1]) begin
+        @(posedge clk);
+      end
+    end
+    u_host.expect_read(STATUS, {16'(step.batches), 16'd0}, 32'hFFFF_0010, {what, ", batch count before a clear with bit 2"});
+    u_host.write(ERROR_CLEAR, step.clear);
+    u_host.expect_read(STATUS, {16'(step.batches_after), 16'd0}, 32'hFFFF_0010, {what, ", batch count after a clear with bit 2"});
+    batches_since_reset = step.batches_after + u_source.batch_count - closed;
+  endtask
+
   task automatic run_steps(input string name);
     framing_step_t step;
     string what;
@@ -292,7 +326,11 @@
 
       // Clear or resets after the segment
       if (step.action & STEP_CLEAR) begin
-        u_host.write(ERROR_CLEAR, step.clear);
+        if (step.clear[2]) begin
+          clear_with_count(step, what);
+        end else begin
+          u_host.write(ERROR_CLEAR, step.clear);
+        end
         if (step.clear[0]) begin
           error_expected = 0;
         end
diff -ruN a/tb/dms_tb_source.sv b/tb/dms_tb_source.sv
--- a/tb/dms_tb_source.sv
+++ b/tb/dms_tb_source.sv
@@ -31,10 +31,12 @@
   int tile_count = 0;
   int output_beat_count = 0;
   int batch_first_beat [0:BATCH_LIMIT-1];
+  int batch_close_beat [0:BATCH_LIMIT-1];
   int batch_tiles [0:BATCH_LIMIT-1];
   bit batch_last [0:BATCH_LIMIT-1];
   int beat_batch [0:RAW_LIMIT-1];
   int open_tiles = 0;
+  int analysed_beat = 0;
   bit ends_in_frame = 0;
 
   initial begin
@@ -112,6 +114,7 @@
       bench_fail("too many batches in the case");
     end
     batch_first_beat[batch_count] = output_beat_count;
+    batch_close_beat[batch_count] = analysed_beat;
     batch_tiles[batch_count] = open_tiles;
     batch_last[batch_count] = with_last;
     output_beat_count += open_tiles * TILE_OUTPUT_BEATS;
@@ -121,7 +124,8 @@
 
   // A beat without raw_first outside a frame is dropped, as in the hunt.
   // Every beat also notes the batch that its tile would join, which is the
-  // number of batches closed before it.
+  // number of batches closed before it, and every batch the beat that
+  // closes it.
   function automatic void analyse();
     bit in_frame;
     int tile_beat;
@@ -136,6 +140,7 @@
       bit last;
       first = beats[i][65];
       last = beats[i][64];
+      analysed_beat = i;
 
       if (!in_frame) begin
         if (!first) begin
