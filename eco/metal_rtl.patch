--- a/rtl/pipit_decision.sv
+++ b/rtl/pipit_decision.sv
@@ -143,12 +143,12 @@
     end
   end
 
-  // Load the event register only for an event
-  // The queue takes the register only with event_valid, so between events it holds the last event instead of the
-  // closing record of every beat.
+  // Load the event register only for an event that is sent
+  // The queue takes the register only with event_valid, so between events it holds the last event sent, not the
+  // closing record of every beat or an event that MIN_COUNT leaves out.
   pipit_clock_gate u_event_gate (
     .clk         (clk),
-    .enable      (event_load),
+    .enable      (event_load && long_enough),
     .test_enable (test_mode),
     .gated_clk   (clk_event)
   );
