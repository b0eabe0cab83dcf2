# ============================================================================
# leak_model.patch  Leaky LMS weight update in the reference model
# ============================================================================

diff --git a/model/garda_model.py b/model/garda_model.py
index 0f5bb34..8c03ecd 100644
--- a/model/garda_model.py
+++ b/model/garda_model.py
@@ -30,6 +30,8 @@ CTRL_RESET    = 0x00000006
 CTRL_STORED   = 0xFFFF000F
 SHIFT_MASK    = 0x3F
 STEP_MASK     = 0xF
+LEAK_BIT      = 16
+COUNT_BITS    = 12
 
 ADDRESS_ID         = 0x0000
 ADDRESS_CONTROL    = 0x0004
@@ -147,13 +149,36 @@ def estimate_clean(w, r, x):
     return clean(x, estimate(w, r))
 
 
-def update(w, e, r, step):
-    """New weight sat_16(w + round(e conj(r) / 2^step)) for step 0 to 15."""
+def leak_threshold(count):
+    """Threshold t of a spectrum count n: n with its 12 bits reversed."""
+    return int(f"{count:0{COUNT_BITS}b}"[::-1], 2)
+
+
+def leak(part, threshold):
+    """Move one weight component toward zero by (|w| + t) >> 12."""
+    amount = (abs(part) + threshold) >> COUNT_BITS
+    if part > 0:
+        return part - amount
+    if part < 0:
+        return part + amount
+    return part
+
+
+def update(w, e, r, step, threshold=None):
+    """New weight sat_16(w + round(e conj(r) / 2^step)) for step 0 to 15.
+
+    With a leak threshold t (0 to 4095), each component of w first moves
+    toward zero by (|w| + t) >> 12. Without one, the weight does not leak.
+    """
     check_signed(w, 16, "weight")
     check_signed(e, 12, "error")
     check_signed(r, 8, "reference")
     if not 0 <= step <= 15:
         raise ValueError(f"step {step} is outside 0 to 15")
+    if threshold is not None:
+        if not 0 <= threshold < 1 << COUNT_BITS:
+            raise ValueError(f"leak threshold {threshold} is outside 0 to 4095")
+        w = tuple(leak(part, threshold) for part in w)
     product = (e[0] * r[0] + e[1] * r[1],
                e[1] * r[0] - e[0] * r[1])
     return tuple(saturate(wp + round_shift(pp, step), 16)[0]
@@ -393,6 +418,7 @@ class GardaModel:
         self.zero_words = 0
         self.spectra = 0
         self.partition_control = [CTRL_RESET] * PARTITIONS
+        self.spectrum_count = [0] * PARTITIONS
         self._schedule = {}
         self._frames = []
         self._egress = None
@@ -680,6 +706,8 @@ class GardaModel:
             vector.reference = unpack_sample(ref_data)
             self._last_sent[partition] = edge
             self._frames.append(vector)
+            if vector.local == 0:
+                self._at(edge + FRAME_START, self._count_spectrum, vector)
             for j in range(4):
                 self._at(edge + WEIGHT_READ + j, self._read_weights, vector, j)
                 self._at(edge + UPDATE_ISSUE + j, self._update_weights, vector, j)
@@ -702,6 +730,11 @@ class GardaModel:
     def _ports(index):
         return [4 * index + lane for lane in range(LANES)]
 
+    def _count_spectrum(self, vector, _index):
+        # A frame of local channel 0 counts even when a gap aborts it later.
+        count = self.spectrum_count[vector.partition]
+        self.spectrum_count[vector.partition] = (count + 1) % (1 << COUNT_BITS)
+
     def _read_weights(self, vector, j):
         if vector.void:
             return
@@ -715,10 +748,14 @@ class GardaModel:
     def _update_weights(self, vector, j):
         if vector.void:
             return
-        step = self.partition_control[vector.partition] & STEP_MASK
+        control = self.partition_control[vector.partition]
+        step = control & STEP_MASK
+        threshold = None
+        if control >> LEAK_BIT & 1:
+            threshold = leak_threshold(self.spectrum_count[vector.partition])
         for port in self._ports(j):
             vector.updated[port] = update(vector.weights[port], vector.errors[port],
-                                          vector.reference, step)
+                                          vector.reference, step, threshold)
 
     def _write_weights(self, vector, j):
         if vector.void:
