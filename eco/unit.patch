diff -ru a/tests/unit/partition_vectors.py b/tests/unit/partition_vectors.py
--- a/tests/unit/partition_vectors.py
+++ b/tests/unit/partition_vectors.py
@@ -154,9 +154,13 @@
             self.write(lane, 0x03, 1)
 
     def start(self, lane):
-        self.write(lane, 0x00, 1)
+        self.write(lane, 0x00, 1 | self.random_mask() << 1)
         self.running[lane] = 1
 
+    # MASK (LANE_CTRL bits 3..1): mostly clear, sometimes one, two or three channels
+    def random_mask(self):
+        return self.rng.choice([0, 0, 0, 1, 2, 4, 3, 5, 6, 7])
+
     def stop(self, lane):
         self.write(lane, 0x00, self.rng.choice([0, 0xFFFE]))
         self.running[lane] = 0
@@ -181,7 +185,10 @@
             self.write(lane, 0x03, rng.randint(0, 3))
             self.read(lane, 0x01)
         elif event < 0.75:
-            self.write(lane, 0x01, rng.getrandbits(16))
+            if self.running[lane] and rng.random() < 0.5:
+                self.write(lane, 0x00, 1 | self.random_mask() << 1)
+            else:
+                self.write(lane, 0x01, rng.getrandbits(16))
         elif event < 0.85:
             if self.running[lane]:
                 self.stop(lane)
