--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -210,6 +210,16 @@
     return mix_up(low_pass(v), index)
 
 
+def final_sum(x, frequencies, store_word, subbands=1):
+    """x(m) + z(m) before the saturation, for every accepted sample since reset."""
+    x = as_stream(x)
+    w16 = actuator_coefficients(store_word, subbands)
+    total = x.copy()
+    for subband in range(subbands):
+        total += subband_correction(x, w16[subband], frequencies[subband])
+    return total
+
+
 def main_path(x, frequencies, store_word, subbands=1, correct=True, first_corrected=SETTLE_SAMPLES):
     """y(m) for every accepted sample since reset.
 
@@ -220,15 +230,53 @@
     x = as_stream(x)
     if not correct:
         return x.copy()
-    w16 = actuator_coefficients(store_word, subbands)
-    total = np.zeros_like(x)
-    for subband in range(subbands):
-        total += subband_correction(x, w16[subband], frequencies[subband])
-    y = sat(x + total, SAMPLE_BITS)
+    y = sat(final_sum(x, frequencies, store_word, subbands), SAMPLE_BITS)
     y[:, :first_corrected] = x[:, :first_corrected]
     return y
 
 
+def output_clamps(x, frequencies, store_word, subbands=1, correct=True, first_corrected=SETTLE_SAMPLES):
+    """True for each sample of main_path whose final sum is clamped on either rail."""
+    x = as_stream(x)
+    clamps = np.zeros(x.shape[1], dtype=bool)
+    if correct:
+        total = final_sum(x, frequencies, store_word, subbands)
+        clamps = np.any(total != sat(total, SAMPLE_BITS), axis=0)
+        clamps[:first_corrected] = False
+    return clamps
+
+
+# ------------------------------------------------------------------
+# Register readback
+# ------------------------------------------------------------------
+METAL_REVISION        = 1
+STATUS_OUTPUT_CLIPPED = 1 << 11
+
+
+def id_value(subbands):
+    """The ID register, with the metal revision in bits 7:4."""
+    return 0x4450_0100 + (METAL_REVISION << 4) + subbands
+
+
+class StickyFlag:
+    """A sticky STATUS bit such as output_clipped, stepped once a core cycle.
+
+    event and clear are the values of the event and of the registered sticky
+    clear in that cycle, and the event wins when both are high. rst_n clears
+    the flag through reset(), and a soft reset leaves it as it is.
+    """
+
+    def __init__(self):
+        self.value = False
+
+    def cycle(self, event, clear):
+        self.value = bool(event) or (self.value and not clear)
+        return self.value
+
+    def reset(self):
+        self.value = False
+
+
 # ------------------------------------------------------------------
 # Alignment
 # ------------------------------------------------------------------
