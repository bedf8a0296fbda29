--- a/model/dms_model.py
+++ b/model/dms_model.py
@@ -34,6 +34,7 @@
 BANK_WORDS = PACKAGE["BANK_WORDS"]
 MAX_LAYERS = PACKAGE["MAX_LAYERS"]
 DESCRIPTOR_BASE = 1008
+FRAMING_BREAKS_LIMIT = 0xFFFF
 BUFFER_WORDS = 256
 BEAT_MASK = (1 << 128) - 1
 
@@ -512,15 +513,33 @@
         self.tile_start = 0
         self.complete = []
         self.buffer = 0
+        self.clear_framing()
+
+    # Framing status (STATUS bit 3) and FRAMING_BREAKS, which ERROR_CLEAR bit 1 clears
+    def clear_framing(self):
+        self.framing = False
+        self.framing_breaks = 0
+
+    def framing_break(self):
+        self.framing = True
+        self.framing_breaks = min(self.framing_breaks + 1, FRAMING_BREAKS_LIMIT)
+
+    def error_clear(self, value):
+        if value & 2:
+            self.clear_framing()
 
     def feed(self, first, last, data):
         index = self.transferred
         self.transferred += 1
 
-        # Frame start, or a misplaced one that cuts the open frame
+        # Frame start, or a misplaced one that cuts the open frame. A beat
+        # that also carries a misplaced raw_last is one break, not two.
+        broken = False
         if first:
             if not self.hunting:
                 self.cut()
+                self.framing_break()
+                broken = True
             self.hunting = False
         if self.hunting:
             return
@@ -531,6 +550,8 @@
         if last and self.beat != TILE_BEATS - 1:
             self.cut()
             self.hunting = True
+            if not broken:
+                self.framing_break()
             return
 
         self.beat += 1
@@ -728,6 +749,7 @@
         engine, produced, expected = run_case(options.folder, options.accumulator_bits)
         differing = sum(a != b for a, b in zip(produced, expected)) + abs(len(produced) - len(expected))
         print(f"{len(produced)} beats produced, {len(expected)} expected, {differing} differ")
+        print(f"{engine.framing_breaks} framing breaks, framing bit {int(engine.framing)}")
         return 0 if differing == 0 else 1
 
     import checks
--- a/model/checks.py
+++ b/model/checks.py
@@ -329,7 +329,39 @@
         return False, f"tile log {engine.tile_log} against {stream.expected}"
     if ends != sum(final for _, final in stream.expected):
         return False, f"{ends} beats with rgb_last"
-    return True, f"{len(stream.expected)} tiles out of {stream.frames()} frames, {ends} with rgb_last"
+    if engine.framing_breaks != 6 or not engine.framing:
+        return False, f"{engine.framing_breaks} framing breaks, expected 6"
+    return True, (f"{len(stream.expected)} tiles out of {stream.frames()} frames, {ends} with rgb_last, "
+                  f"{engine.framing_breaks} framing breaks")
+
+
+def check_framing_breaks(state):
+    engine = model.Engine(None)
+
+    # One-beat frames: raw_first with raw_last, one break each
+    for _ in range(model.FRAMING_BREAKS_LIMIT + 3):
+        engine.feed(True, True, 0)
+    if engine.framing_breaks != model.FRAMING_BREAKS_LIMIT or not engine.framing:
+        return False, f"count at {engine.framing_breaks} after {model.FRAMING_BREAKS_LIMIT + 3} breaks"
+
+    # ERROR_CLEAR bit 0 leaves the count, bit 1 clears it
+    engine.error_clear(1)
+    if engine.framing_breaks != model.FRAMING_BREAKS_LIMIT:
+        return False, "ERROR_CLEAR bit 0 changed the count"
+    engine.error_clear(2)
+    if engine.framing_breaks or engine.framing:
+        return False, "ERROR_CLEAR bit 1 left the count"
+
+    # Hunt drops, then raw_first on consecutive beats and a stray raw_last
+    for first, last in ((False, True), (False, False), (True, False), (True, False), (True, False),
+                        (False, True), (False, True)):
+        engine.feed(first, last, 0)
+    if engine.framing_breaks != 3:
+        return False, f"{engine.framing_breaks} breaks in the short stream, expected 3"
+    engine.reset()
+    if engine.framing_breaks or engine.framing:
+        return False, "a core reset left the count"
+    return True, f"saturates at {model.FRAMING_BREAKS_LIMIT:#x}, clears and resets"
 
 
 def check_cases(state):
@@ -357,6 +389,7 @@
     ("accumulator range", check_range),
     ("directed overflow", check_overflow),
     ("framing", check_framing),
+    ("framing breaks", check_framing_breaks),
     ("case files", check_cases),
 )
 
