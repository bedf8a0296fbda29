diff -ruN a/model/checks.py b/model/checks.py
--- a/model/checks.py
+++ b/model/checks.py
@@ -364,6 +364,62 @@
     return True, f"saturates at {model.FRAMING_BREAKS_LIMIT:#x}, clears and resets"
 
 
+def check_batch_count(state):
+    # Completions through the engine: a one-tile frame and a two-tile frame
+    layers, weights, scales = workload.head_only_program()
+    engine = model.Engine(model.assemble(layers, weights, scales))
+    rng = np.random.default_rng(SEED + 3)
+    stream = workload.Stream()
+    tiles = workload.uniform_tiles(rng, 3)
+    stream.frame(tiles[:1])
+    stream.frame(tiles[1:])
+    engine.feed_all(stream.beats)
+    if engine.status() != 2 << 16:
+        return False, f"STATUS fields {engine.status():08x} after two batches"
+
+    # Wrap from 0xFFFF to 0, and counting on with the wrapped bit held
+    engine = model.Engine(None)
+    for _ in range(model.BATCH_COUNT_MODULUS - 1):
+        engine.count_batch()
+    if engine.status() != 0xFFFF << 16:
+        return False, f"STATUS fields {engine.status():08x} after 65,535 completions"
+    engine.count_batch()
+    if engine.status() != 0x10:
+        return False, f"STATUS fields {engine.status():08x} after the wrap"
+    engine.count_batch()
+    if engine.status() != 0x10010:
+        return False, f"STATUS fields {engine.status():08x} after a completion past the wrap"
+
+    # A completion in the clear's cycle counts after the clear, also at 0xFFFF
+    engine.error_clear(4, completion=True)
+    if engine.status() != 1 << 16:
+        return False, f"STATUS fields {engine.status():08x} after a completion meeting a clear"
+    engine.batch_count = 0xFFFF
+    engine.error_clear(4, completion=True)
+    if engine.status() != 1 << 16:
+        return False, f"STATUS fields {engine.status():08x} after a completion at 0xFFFF meeting a clear"
+
+    # Each ERROR_CLEAR bit clears its own fields only, and bits without a field change nothing
+    for value in range(8):
+        engine.error_clear(6)
+        engine.count_batch()
+        engine.count_batch()
+        engine.count_wrapped = True
+        engine.framing_break()
+        engine.error_clear(value | 0xFFFFFFF8 * (value % 2))
+        expected = (0 if value & 4 else 0x20010) | (0 if value & 2 else 0x8)
+        if engine.status() != expected or engine.framing_breaks != (0 if value & 2 else 1):
+            return False, f"ERROR_CLEAR {value} leaves STATUS fields {engine.status():08x}"
+
+    # A core reset clears the count and the wrapped bit
+    engine.batch_count = 0xFFFF
+    engine.count_batch()
+    engine.reset()
+    if engine.status() != 0:
+        return False, f"STATUS fields {engine.status():08x} after a core reset"
+    return True, "counts completions, wraps to 0 with the wrapped bit, clears ahead of a meeting completion, by bit 2 alone and by a core reset"
+
+
 def check_cases(state):
     folders = sorted(path.parent for path in (model.REPOSITORY / "tests" / "cases").glob("*/bank.hex"))
     if not folders:
@@ -390,6 +446,7 @@
     ("directed overflow", check_overflow),
     ("framing", check_framing),
     ("framing breaks", check_framing_breaks),
+    ("batch count", check_batch_count),
     ("case files", check_cases),
 )
 
diff -ruN a/model/dms_model.py b/model/dms_model.py
--- a/model/dms_model.py
+++ b/model/dms_model.py
@@ -35,6 +35,7 @@
 MAX_LAYERS = PACKAGE["MAX_LAYERS"]
 DESCRIPTOR_BASE = 1008
 FRAMING_BREAKS_LIMIT = 0xFFFF
+BATCH_COUNT_MODULUS = 1 << 16
 BUFFER_WORDS = 256
 BEAT_MASK = (1 << 128) - 1
 
@@ -514,6 +515,7 @@
         self.complete = []
         self.buffer = 0
         self.clear_framing()
+        self.clear_batch_count()
 
     # Framing status (STATUS bit 3) and FRAMING_BREAKS, which ERROR_CLEAR bit 1 clears
     def clear_framing(self):
@@ -524,9 +526,29 @@
         self.framing = True
         self.framing_breaks = min(self.framing_breaks + 1, FRAMING_BREAKS_LIMIT)
 
-    def error_clear(self, value):
+    # Batch count (STATUS bits 31:16) and its wrapped bit (STATUS bit 4), which ERROR_CLEAR bit 2 clears
+    def clear_batch_count(self):
+        self.batch_count = 0
+        self.count_wrapped = False
+
+    def count_batch(self):
+        self.batch_count = (self.batch_count + 1) % BATCH_COUNT_MODULUS
+        if self.batch_count == 0:
+            self.count_wrapped = True
+
+    # A batch that completes in the clear's own clk cycle is counted after the clear
+    def error_clear(self, value, completion=False):
         if value & 2:
             self.clear_framing()
+        if value & 4:
+            self.clear_batch_count()
+        if completion:
+            self.count_batch()
+
+    # The STATUS fields that the model keeps. A read in the cycle of a
+    # completion returns them as they stood before it.
+    def status(self):
+        return (self.batch_count << 16) | (int(self.count_wrapped) << 4) | (int(self.framing) << 3)
 
     def feed(self, first, last, data):
         index = self.transferred
@@ -589,6 +611,7 @@
         self.complete = []
         self.buffer ^= 1
         self.batches += 1
+        self.count_batch()
 
     def run_batch(self, buffer, tiles=PARTITIONS):
         program = self.bank.program()
@@ -750,6 +773,7 @@
         differing = sum(a != b for a, b in zip(produced, expected)) + abs(len(produced) - len(expected))
         print(f"{len(produced)} beats produced, {len(expected)} expected, {differing} differ")
         print(f"{engine.framing_breaks} framing breaks, framing bit {int(engine.framing)}")
+        print(f"batch count {engine.batch_count}, wrapped bit {int(engine.count_wrapped)}")
         return 0 if differing == 0 else 1
 
     import checks
diff -ruN a/model/framing_cases.py b/model/framing_cases.py
--- a/model/framing_cases.py
+++ b/model/framing_cases.py
@@ -28,7 +28,8 @@
 BOTH_RESETS = 128
 COUNT_WRITE = 256
 
-COLUMNS = ("start", "stop", "passes", "action", "clear", "count", "framing", "count_after", "framing_after", "at")
+COLUMNS = ("start", "stop", "passes", "action", "clear", "count", "framing", "count_after", "framing_after", "at",
+           "batches", "batches_after")
 
 
 class Case:
@@ -57,13 +58,14 @@
                 if action & CORE_RESET and index == at:
                     self.engine.reset()
                 self.engine.feed(first, last, data)
-        count, framing = self.engine.framing_breaks, self.engine.framing
+        count, framing, batches = self.engine.framing_breaks, self.engine.framing, self.engine.batch_count
         if action & CLEAR:
             self.engine.error_clear(clear)
         if action & BOTH_RESETS:
             self.engine.reset()
         self.steps.append((start, stop, passes, action, clear, count, int(framing),
-                           self.engine.framing_breaks, int(self.engine.framing), at))
+                           self.engine.framing_breaks, int(self.engine.framing), at,
+                           batches, self.engine.batch_count))
 
     def check_reset_point(self, beats, at):
         # The reset falls within a few beats of beat AT, so those carry no flag, and no beat after it
diff -ruN a/tests/cases/framing_breaks/steps.hex b/tests/cases/framing_breaks/steps.hex
--- a/tests/cases/framing_breaks/steps.hex
+++ b/tests/cases/framing_breaks/steps.hex
@@ -1,19 +1,19 @@
-//    start     stop   passes   action    clear    count  framing count_after framing_after       at
-   00000000 0000000C 00000001 00000000 00000000 00000000 00000000 00000000 00000000 00000000
-   0000000C 000000A7 00000001 00000000 00000000 00000001 00000001 00000001 00000001 00000000
-   000000A7 000000AD 00000001 00000000 00000000 00000001 00000001 00000001 00000001 00000000
-   000000AD 00000314 00000001 00000001 00000000 00000003 00000001 00000003 00000001 00000000
-   00000314 00000317 00000001 00000000 00000000 00000004 00000001 00000004 00000001 00000000
-   00000317 00000340 00000001 00000000 00000000 00000005 00000001 00000005 00000001 00000000
-   00000340 00000344 00000001 00000000 00000000 00000008 00000001 00000008 00000001 00000000
-   00000344 00000444 00000001 00000006 00000002 00000008 00000001 00000000 00000000 00000000
-   00000444 00000545 00000001 00000004 00000003 00000001 00000001 00000000 00000000 00000000
-   00000545 00000548 00000001 00000004 00000001 00000003 00000001 00000003 00000001 00000000
-   00000548 00000548 00000001 00000100 00000000 00000003 00000001 00000003 00000001 00000000
-   00000548 00000548 00000001 00000100 FFFFFFFF 00000003 00000001 00000003 00000001 00000000
-   00000548 00000548 00000001 00000004 FFFFFFFC 00000003 00000001 00000003 00000001 00000000
-   00000548 00000548 00000001 00000004 FFFFFFFE 00000003 00000001 00000000 00000000 00000000
-   00000548 00000549 00000001 0000000C 00000002 00000001 00000001 00000000 00000000 00000000
-   00000549 00000589 00000001 00000014 00000002 00000040 00000001 00000000 00000000 00000000
-   00000589 0000068B 00000001 00000000 00000000 00000000 00000000 00000000 00000000 00000000
-   FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF
+//    start     stop   passes   action    clear    count  framing count_after framing_after       at  batches batches_after
+   00000000 0000000C 00000001 00000000 00000000 00000000 00000000 00000000 00000000 00000000 00000000 00000000
+   0000000C 000000A7 00000001 00000000 00000000 00000001 00000001 00000001 00000001 00000000 00000000 00000000
+   000000A7 000000AD 00000001 00000000 00000000 00000001 00000001 00000001 00000001 00000000 00000000 00000000
+   000000AD 00000314 00000001 00000001 00000000 00000003 00000001 00000003 00000001 00000000 00000002 00000002
+   00000314 00000317 00000001 00000000 00000000 00000004 00000001 00000004 00000001 00000000 00000002 00000002
+   00000317 00000340 00000001 00000000 00000000 00000005 00000001 00000005 00000001 00000000 00000002 00000002
+   00000340 00000344 00000001 00000000 00000000 00000008 00000001 00000008 00000001 00000000 00000002 00000002
+   00000344 00000444 00000001 00000006 00000002 00000008 00000001 00000000 00000000 00000000 00000003 00000003
+   00000444 00000545 00000001 00000004 00000003 00000001 00000001 00000000 00000000 00000000 00000004 00000004
+   00000545 00000548 00000001 00000004 00000001 00000003 00000001 00000003 00000001 00000000 00000004 00000004
+   00000548 00000548 00000001 00000100 00000000 00000003 00000001 00000003 00000001 00000000 00000004 00000004
+   00000548 00000548 00000001 00000100 FFFFFFFF 00000003 00000001 00000003 00000001 00000000 00000004 00000004
+   00000548 00000548 00000001 00000004 FFFFFFFC 00000003 00000001 00000003 00000001 00000000 00000004 00000000
+   00000548 00000548 00000001 00000004 FFFFFFFE 00000003 00000001 00000000 00000000 00000000 00000000 00000000
+   00000548 00000549 00000001 0000000C 00000002 00000001 00000001 00000000 00000000 00000000 00000000 00000000
+   00000549 00000589 00000001 00000014 00000002 00000040 00000001 00000000 00000000 00000000 00000000 00000000
+   00000589 0000068B 00000001 00000000 00000000 00000000 00000000 00000000 00000000 00000000 00000001 00000001
+   FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF
diff -ruN a/tests/cases/framing_resets/steps.hex b/tests/cases/framing_resets/steps.hex
--- a/tests/cases/framing_resets/steps.hex
+++ b/tests/cases/framing_resets/steps.hex
@@ -1,7 +1,7 @@
-//    start     stop   passes   action    clear    count  framing count_after framing_after       at
-   00000000 00000000 00000001 00000000 00000000 00000000 00000000 00000000 00000000 00000000
-   00000000 0000013D 00000001 00000020 00000000 00000000 00000000 00000000 00000000 000000C4
-   0000013D 00000151 00000001 00000040 00000000 00000007 00000001 00000007 00000001 00000000
-   00000151 0000027E 00000001 00000080 00000000 0000001E 00000001 00000000 00000000 00000000
-   0000027E 0000027F 00000001 00000004 00000002 00000001 00000001 00000000 00000000 00000000
-   FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF
+//    start     stop   passes   action    clear    count  framing count_after framing_after       at  batches batches_after
+   00000000 00000000 00000001 00000000 00000000 00000000 00000000 00000000 00000000 00000000 00000000 00000000
+   00000000 0000013D 00000001 00000020 00000000 00000000 00000000 00000000 00000000 000000C4 00000000 00000000
+   0000013D 00000151 00000001 00000040 00000000 00000007 00000001 00000007 00000001 00000000 00000000 00000000
+   00000151 0000027E 00000001 00000080 00000000 0000001E 00000001 00000000 00000000 00000000 00000000 00000000
+   0000027E 0000027F 00000001 00000004 00000002 00000001 00000001 00000000 00000000 00000000 00000000 00000000
+   FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF
diff -ruN a/tests/cases/framing_saturation/steps.hex b/tests/cases/framing_saturation/steps.hex
--- a/tests/cases/framing_saturation/steps.hex
+++ b/tests/cases/framing_saturation/steps.hex
@@ -1,8 +1,8 @@
-//    start     stop   passes   action    clear    count  framing count_after framing_after       at
-   00000000 00001000 0000000F 00000001 00000000 0000F000 00000001 0000F000 00000001 00000000
-   00001000 00001FFE 00000001 00000000 00000000 0000FFFE 00000001 0000FFFE 00000001 00000000
-   00001FFE 00001FFF 00000001 00000000 00000000 0000FFFF 00000001 0000FFFF 00000001 00000000
-   00001FFF 0000200F 00000001 00000005 00000001 0000FFFF 00000001 0000FFFF 00000001 00000000
-   0000200F 0000200F 00000001 00000004 00000002 0000FFFF 00000001 00000000 00000000 00000000
-   0000200F 00002010 00000001 00000000 00000000 00000001 00000001 00000001 00000001 00000000
-   FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF
+//    start     stop   passes   action    clear    count  framing count_after framing_after       at  batches batches_after
+   00000000 00001000 0000000F 00000001 00000000 0000F000 00000001 0000F000 00000001 00000000 00000000 00000000
+   00001000 00001FFE 00000001 00000000 00000000 0000FFFE 00000001 0000FFFE 00000001 00000000 00000000 00000000
+   00001FFE 00001FFF 00000001 00000000 00000000 0000FFFF 00000001 0000FFFF 00000001 00000000 00000000 00000000
+   00001FFF 0000200F 00000001 00000005 00000001 0000FFFF 00000001 0000FFFF 00000001 00000000 00000000 00000000
+   0000200F 0000200F 00000001 00000004 00000002 0000FFFF 00000001 00000000 00000000 00000000 00000000 00000000
+   0000200F 00002010 00000001 00000000 00000000 00000001 00000001 00000001 00000001 00000000 00000000 00000000
+   FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF FFFFFFFF
