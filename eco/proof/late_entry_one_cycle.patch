Bad input for the ECO's latency check: a core that holds each lane's offer one more cycle before the output unit

Apply with patch -p1 to a copy of the patched sources. Events then enter their queue ten core cycles after their
read, which the latency monitor's bound of 14 passes, and the ECO's check of nine cycles must not.

--- a/rtl/pipit_core.sv
+++ b/rtl/pipit_core.sv
@@ -211,14 +211,35 @@
     .busy         (lane1_busy)
   );
 
+  // Hold each lane's offer one more cycle
+  logic        late0_valid;
+  logic        late1_valid;
+  logic [63:0] late0_data;
+  logic [63:0] late1_data;
+
+  always_ff @(posedge clk_core or negedge rst_block_core_n) begin
+    if (!rst_block_core_n) begin
+      late0_valid <= 1'b0;
+      late1_valid <= 1'b0;
+    end else begin
+      late0_valid <= lane0_event_valid;
+      late1_valid <= lane1_event_valid;
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    late0_data <= lane0_event_data;
+    late1_data <= lane1_event_data;
+  end
+
   pipit_output u_output (
     .clk_core              (clk_core),
     .test_mode             (test_mode),
     .rst_block_core_n      (rst_block_core_n),
-    .lane0_event_valid     (lane0_event_valid),
-    .lane0_event_data      (lane0_event_data),
-    .lane1_event_valid     (lane1_event_valid),
-    .lane1_event_data      (lane1_event_data),
+    .lane0_event_valid     (late0_valid),
+    .lane0_event_data      (late0_data),
+    .lane1_event_valid     (late1_valid),
+    .lane1_event_data      (late1_data),
     .drops0_clear          (drops0_clear),
     .drops1_clear          (drops1_clear),
     .event_drops0          (event_drops0),
