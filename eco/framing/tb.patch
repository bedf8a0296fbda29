--- a/tb/dms_tb.sv
+++ b/tb/dms_tb.sv
@@ -219,6 +219,8 @@
       "reg_reset": test_reg_reset();
       "min_resets": test_min_resets();
       "overflow": test_overflow();
+      "framing_count": test_framing_count();
+      "framing_saturation": test_framing_saturation();
       "case": test_case();
       default: bench_fail({"unknown test '", test_name, "'"});
     endcase
@@ -928,4 +930,7 @@
     finish_frames("short run after the minimum resets");
   endtask
 
+  // Runs of the framing-break count
+  `include "dms_tb_framing.svh"
+
 endmodule
