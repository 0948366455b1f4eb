--- a/rtl/pipit_core.sv
+++ b/rtl/pipit_core.sv
@@ -67,6 +67,7 @@
   logic [15:0] thresh_high;
   logic [15:0] thresh_low;
   logic [3:0]  merge_window;
+  logic [5:0]  min_count;
   logic [7:0]  gain [NUM_WIDTHS];
   logic [15:0] dropped;
   logic [15:0] frame_errors;
@@ -165,6 +166,7 @@
     .thresh_high  (thresh_high),
     .thresh_low   (thresh_low),
     .merge_window (merge_window),
+    .min_count    (min_count),
     .gain         (gain),
     .well_base    (11'd0),
     .bist_en      (bist_en),
@@ -193,6 +195,7 @@
     .thresh_high  (thresh_high),
     .thresh_low   (thresh_low),
     .merge_window (merge_window),
+    .min_count    (min_count),
     .gain         (gain),
     .well_base    (11'd1),
     .bist_en      (bist_en),
@@ -265,6 +268,7 @@
     .thresh_high           (thresh_high),
     .thresh_low            (thresh_low),
     .merge_window          (merge_window),
+    .min_count             (min_count),
     .gain                  (gain),
     .sweep_active          (sweep_active),
     .synced                (synced),
--- a/rtl/pipit_decision.sv
+++ b/rtl/pipit_decision.sv
@@ -15,6 +15,7 @@
   input  logic          count_full,
   input  logic          gap_reached,
   input  logic          gap_entry_close,
+  input  logic [5:0]    min_count,
   input  logic [2:0]    best_index,
   input  logic          above_high,
   input  logic          below_low,
@@ -39,6 +40,7 @@
   pulse_record_t continued;
   event_t        closed;
   logic          event_load;
+  logic          long_enough;
   logic          clk_event;
 
   // Tabulate the width values
@@ -128,14 +130,16 @@
   assign closed.area = split_pulse ? record.area : area_sum;
   assign closed.moment = split_pulse ? record.moment : moment_sum;
 
-  // Offer the event to the lane queue
+  // Offer the event to the lane queue, unless its width count is below MIN_COUNT
+  // A forced close has the count 63, which no MIN_COUNT exceeds, so it always passes.
   assign event_load = valid && (close_pulse || split_pulse);
+  assign long_enough = closed.count >= min_count;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       event_valid <= 1'b0;
     end else begin
-      event_valid <= event_load;
+      event_valid <= event_load && long_enough;
     end
   end
 
--- a/rtl/pipit_lane.sv
+++ b/rtl/pipit_lane.sv
@@ -14,6 +14,7 @@
   input  logic [15:0] thresh_high,
   input  logic [15:0] thresh_low,
   input  logic [3:0]  merge_window,
+  input  logic [5:0]  min_count,
   input  logic [7:0]  gain [NUM_WIDTHS],
   input  logic [10:0] well_base,
   input  logic        bist_en,
@@ -222,6 +223,7 @@
     .count_full      (count_full),
     .gap_reached     (gap_reached),
     .gap_entry_close (gap_entry_close),
+    .min_count       (min_count),
     .best_index      (best_index),
     .above_high      (above_high),
     .below_low       (below_low),
--- a/rtl/pipit_regs.sv
+++ b/rtl/pipit_regs.sv
@@ -17,6 +17,7 @@
   output logic [15:0] thresh_high,
   output logic [15:0] thresh_low,
   output logic [3:0]  merge_window,
+  output logic [5:0]  min_count,
   output logic [7:0]  gain [NUM_WIDTHS],
 
   input  logic        sweep_active,
@@ -46,6 +47,7 @@
   localparam logic [6:0] ADDR_THRESH_LOW    = 7'h04;
   localparam logic [6:0] ADDR_MERGE_WINDOW  = 7'h05;
   localparam logic [6:0] ADDR_WIDTHS        = 7'h06;
+  localparam logic [6:0] ADDR_MIN_COUNT     = 7'h07;
   localparam logic [6:0] ADDR_GAIN          = 7'h08;
   localparam logic [6:0] ADDR_DROPPED       = 7'h10;
   localparam logic [6:0] ADDR_FRAME_ERRORS  = 7'h11;
@@ -101,6 +103,7 @@
       thresh_high <= 16'h0100;
       thresh_low <= 16'h0080;
       merge_window <= 4'd2;
+      min_count <= 6'd0;
       for (int i = 0; i < NUM_WIDTHS; i++) begin
         gain[i] <= 8'h80;
       end
@@ -110,6 +113,7 @@
         ADDR_THRESH_HIGH: thresh_high <= held_data;
         ADDR_THRESH_LOW: thresh_low <= held_data;
         ADDR_MERGE_WINDOW: merge_window <= held_data[3:0];
+        ADDR_MIN_COUNT: min_count <= held_data[5:0];
         default: begin
         end
       endcase
@@ -206,6 +210,7 @@
       ADDR_THRESH_LOW: read_value = thresh_low;
       ADDR_MERGE_WINDOW: read_value = {12'd0, merge_window};
       ADDR_WIDTHS: read_value = 16'(NUM_WIDTHS);
+      ADDR_MIN_COUNT: read_value = {10'd0, min_count};
       ADDR_DROPPED: read_value = dropped;
       ADDR_FRAME_ERRORS: read_value = frame_errors;
       ADDR_EVENT_DROPS0: read_value = event_drops0;
