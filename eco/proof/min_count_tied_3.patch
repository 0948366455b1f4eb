Bad input for the tied-register proof: the MIN_COUNT register with its output tied to 3

Apply with patch -p1 to a copy of the patched sources. Both lanes then leave out the events of width count 2, and
address 0x07 reads 3, so the proof against the frozen RTL must find the designs unequal.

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
--- a/rtl/pipit_regs.sv
+++ b/rtl/pipit_regs.sv
@@ -210,7 +210,7 @@
       ADDR_THRESH_LOW: read_value = thresh_low;
       ADDR_MERGE_WINDOW: read_value = {12'd0, merge_window};
       ADDR_WIDTHS: read_value = 16'(NUM_WIDTHS);
-      ADDR_MIN_COUNT: read_value = {10'd0, min_count};
+      ADDR_MIN_COUNT: read_value = {10'd0, 6'd3};
       ADDR_DROPPED: read_value = dropped;
       ADDR_FRAME_ERRORS: read_value = frame_errors;
       ADDR_EVENT_DROPS0: read_value = event_drops0;
