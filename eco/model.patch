--- a/model/ctd_model.py
+++ b/model/ctd_model.py
@@ -327,8 +327,9 @@
 
 
 class Detector:
-    def __init__(self, search_samples=0):
+    def __init__(self, search_samples=0, lost_flag=False):
         self.search_samples = search_samples
+        self.lost_flag = lost_flag
         self.ctrl = 0
         self.thresh = 0
         self.interval = 0
@@ -347,6 +348,7 @@
         self.skipped = 0
         self.dropped = 0
         self.dec_fail = 0
+        self.lost = False
         self.carried = []
         self.busy_until = 0
         self.tracks = [None] * TRACKS
@@ -370,6 +372,12 @@
             self.clear_when_idle()
             return
 
+        # Clear the lost flag with bit 2, which no lock holds
+        if address == 0x004:
+            if self.lost_flag and data & 4:
+                self.lost = False
+            return
+
         # Clear a counter on any write to it, locked or not
         if address == 0x014:
             self.skipped = 0
@@ -396,6 +404,32 @@
         elif 0x400 <= address < 0x440:
             self.idtab[(address - 0x400) >> 2] = data & 0x8000FFFF
 
+    # Record dropped at the full detection FIFO
+    def drop(self):
+        self.dropped += 1
+        if self.lost_flag:
+            self.lost = True
+
+    # One core cycle of the register file with a drop, a register write or both
+    # A write to DROPPED wins over the drop that it meets, which is not counted but still sets the lost flag. A
+    # clearing write to STATUS loses to the drop, so the flag stays set.
+    def register_cycle(self, drop=False, address=None, data=0):
+        if address is not None:
+            self.write(address, data)
+        if not drop:
+            return
+        if address is not None and address & 0xFFC == 0x018:
+            if self.lost_flag:
+                self.lost = True
+        else:
+            self.drop()
+
+    def primed(self):
+        return self.written >= WINDOW
+
+    def status(self):
+        return int(self.busy()) | int(self.primed()) << 1 | int(self.lost) << 2
+
     def counters(self):
         return {
             0x014: min(self.skipped, 0xFFFF),
