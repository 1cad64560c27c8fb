diff -ru a/model/tpg_model/lane.py b/model/tpg_model/lane.py
--- a/model/tpg_model/lane.py
+++ b/model/tpg_model/lane.py
@@ -38,6 +38,7 @@
         tl = self.tail_len
         # control and configuration
         self.run = 0
+        self.mask = 0
         self.run_d = 0
         self.tail_rejected = 0
         self.tail_addr = 0
@@ -96,7 +97,7 @@
     # register read, combinational on the partition's input register
     def read(self, addr):
         if addr == 0x00:
-            return self.run
+            return (self.mask << 1) | self.run
         if addr == 0x01:
             return (self.tail_rejected << 1) | self.run
         if addr == 0x02:
@@ -197,7 +198,11 @@
         lowered_next = corr0 != 0
 
         # output register, ungated
-        keep = run and self.run_d and self.found_d
+        # The memory address register holds the phase of the value in found_d
+        # while the lane runs, and that phase picks the channel's mask bit.
+        mask_bits = [self.mask & 1, (self.mask >> 1) & 1, (self.mask >> 2) & 1]
+        masked = by_phase(self.ram_addr >> 4, mask_bits)
+        keep = run and self.run_d and self.found_d and not masked
         found_o = 1 if keep else 0
         energy_o = self.energy_d if keep else 0
 
@@ -282,6 +287,7 @@
     def _write(self, addr, wdata):
         if addr == 0x00:
             self.run = wdata & 1
+            self.mask = (wdata >> 1) & 7
         elif addr == 0x01:
             self.tail_rejected = 0
         elif addr == 0x02:
