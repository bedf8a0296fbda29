diff -ruN a/designs/dms_top.json b/designs/dms_top.json
--- a/designs/dms_top.json
+++ b/designs/dms_top.json
@@ -70,7 +70,8 @@
       "+test=min_resets",
       "+test=overflow",
       "+test=framing_count +cases=tests/cases +verilator+rand+reset+2 +verilator+seed+7",
-      "+test=framing_saturation +cases=tests/cases"
+      "+test=framing_saturation +cases=tests/cases",
+      "+test=batch_count +cases=tests/cases +verilator+rand+reset+2 +verilator+seed+11"
     ]
   },
   "spec": "doc/interface.rst",
