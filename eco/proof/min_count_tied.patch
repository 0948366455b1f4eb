The MIN_COUNT register with its output tied to 0, for the proof that the patched RTL equals the frozen RTL

Apply with patch -p1 to a copy of the patched sources. The register stays, and is still written and reset, but
every reader of its output gets the constant 0: both lanes' width-count comparison and the read of address 0x07.

--- a/rtl/pipit_core.sv
+++ b/rtl/pipit_core.sv
@@ -166,7 +166,7 @@
     .thresh_high  (thresh_high),
     .thresh_low   (thresh_low),
     .merge_window (merge_window),
-    .min_count    (min_count),
+    .min_count    (6'd0),
     .gain         (gain),
     .well_base    (11'd0),
     .bist_en      (bist_en),
@@ -195,7 +195,7 @@
     .thresh_high  (thresh_high),
     .thresh_low   (thresh_low),
     .merge_window (merge_window),
-    .min_count    (min_count),
+    .min_count    (6'd0),
     .gain         (gain),
     .well_base    (11'd1),
     .bist_en      (bist_en),
--- a/rtl/pipit_regs.sv
+++ b/rtl/pipit_regs.sv
@@ -210,7 +210,7 @@
       ADDR_THRESH_LOW: read_value = thresh_low;
       ADDR_MERGE_WINDOW: read_value = {12'd0, merge_window};
       ADDR_WIDTHS: read_value = 16'(NUM_WIDTHS);
-      ADDR_MIN_COUNT: read_value = {10'd0, min_count};
+      ADDR_MIN_COUNT: read_value = {10'd0, 6'd0};
       ADDR_DROPPED: read_value = dropped;
       ADDR_FRAME_ERRORS: read_value = frame_errors;
       ADDR_EVENT_DROPS0: read_value = event_drops0;
