diff -ru a/model/tpg_model/chip.py b/model/tpg_model/chip.py
--- a/model/tpg_model/chip.py
+++ b/model/tpg_model/chip.py
@@ -155,7 +155,7 @@
             inputs["part_rdata"] |= (self.part_out[p]["cfg_rdata"] & 0xFFFF) << (16 * p)
             inputs["part_rvalid"] |= (self.part_out[p]["cfg_rvalid"] & 1) << p
         for name in ("reply_busy", "locked", "last_phase", "crossing", "events", "evt_dropped",
-                     "evt_marked", "evt_mark_error", "evt_collision"):
+                     "evt_marked", "evt_mark_error", "evt_collision", "frame_sent", "frame_hits"):
             inputs[name] = frame[name]
         return inputs
 
diff -ru a/model/tpg_model/frame_path.py b/model/tpg_model/frame_path.py
--- a/model/tpg_model/frame_path.py
+++ b/model/tpg_model/frame_path.py
@@ -21,7 +21,7 @@
 OUTPUTS = (
     "part_smp", "part_phase", "trg_data", "trg_first", "ro_data", "ro_valid", "ro_first",
     "reply_busy", "locked", "last_phase", "crossing", "events", "evt_dropped", "evt_marked",
-    "evt_mark_error", "evt_collision",
+    "evt_mark_error", "evt_collision", "frame_sent", "frame_hits",
 )
 
 
@@ -184,8 +184,15 @@
             "evt_marked": self.marked,
             "evt_mark_error": self.mark_error,
             "evt_collision": self.collision,
+            "frame_sent": self.word0_next(),
+            "frame_hits": self.head_hits,
         }
 
+    def word0_next(self):
+        """1 when the next edge puts word 0 of a frame on trg_data; head_hits is then its hit map."""
+        out_tag = self.tag[OUT_TAP]
+        return int(bool((self.sending or out_tag & TAG_FRAME_START) and out_tag & 3 == 0))
+
     def pulses(self):
         value = 0
         for item in self.frame_list:
diff -ru a/model/tpg_model/regs.py b/model/tpg_model/regs.py
--- a/model/tpg_model/regs.py
+++ b/model/tpg_model/regs.py
@@ -16,6 +16,10 @@
 ADDR_COLLISIONS = 0x0B
 ADDR_CLEAR = 0x0C
 ADDR_CROSSING = 0x0D
+ADDR_HIT_SELECT = 0x0E
+ADDR_HIT_COUNT = 0x0F
+
+CHANNELS = 24
 
 PARTITIONS = 4
 
@@ -70,6 +74,8 @@
         self.mark_error_seen = 0
         self.write_refused = 0
         self.collision_seen = 0
+        self.hit_select = 0
+        self.hit_count = 0
         self.refuse_write_q = 0
         self.refuse_q = 0
         self.read_pending = 0
@@ -127,6 +133,8 @@
             ADDR_REFUSED: self.refused,
             ADDR_COLLISIONS: self.collisions,
             ADDR_CROSSING: inputs["crossing"] & 0xFFF,
+            ADDR_HIT_SELECT: self.hit_select,
+            ADDR_HIT_COUNT: self.hit_count,
         }
         return values.get(offset, 0)
 
@@ -187,6 +195,17 @@
             self.write_refused |= self.refuse_write_q
             self.collision_seen |= inputs["evt_collision"] & 1
 
+        # hit counter, on the frame whose word 0 goes out at this edge
+        hit = (inputs["frame_sent"] and self.hit_select < CHANNELS
+               and (inputs["frame_hits"] >> self.hit_select) & 1)
+        if top_write and offset == ADDR_HIT_SELECT:
+            self.hit_select = data & 0x1F
+            self.hit_count = 0
+        elif clear:
+            self.hit_count = int(bool(hit))
+        elif hit:
+            self.hit_count = min(0xFFFF, self.hit_count + 1)
+
         # refusals are counted one cycle after the check
         self.refuse_q = refuse_write | self.stage_refuse
         self.refuse_write_q = refuse_write
