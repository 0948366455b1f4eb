Bad input for the tied-register proof: MIN_COUNT tied to 3 for the lanes alone

Apply with patch -p1 to a copy of the patched sources. Both lanes' width-count comparison sees 3 and leaves out the
events of width count 2, while address 0x07 still reads 0, so the designs differ in the events alone.

--- a/rtl/pipit_core.sv
+++ b/rtl/pipit_core.sv
@@ -166,7 +166,7 @@
     .thresh_high  (thresh_high),
     .thresh_low   (thresh_low),
     .merge_window (merge_window),
-    .min_count    (min_count),
+    .min_count    (6'd3),
     .gain         (gain),
     .well_base    (11'd0),
     .bist_en      (bist_en),
@@ -195,7 +195,7 @@
     .thresh_high  (thresh_high),
     .thresh_low   (thresh_low),
     .merge_window (merge_window),
-    .min_count    (min_count),
+    .min_count    (6'd3),
     .gain         (gain),
     .well_base    (11'd1),
     .bist_en      (bist_en),
