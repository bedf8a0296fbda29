--- a/designs/dms_top.json
+++ b/designs/dms_top.json
@@ -68,7 +68,9 @@
       "+test=core_reset",
       "+test=reg_reset",
       "+test=min_resets",
-      "+test=overflow"
+      "+test=overflow",
+      "+test=framing_count +cases=tests/cases +verilator+rand+reset+2 +verilator+seed+7",
+      "+test=framing_saturation +cases=tests/cases"
     ]
   },
   "spec": "doc/interface.rst",
