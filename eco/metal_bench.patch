--- a/tb/pipit_tb.sv
+++ b/tb/pipit_tb.sv
@@ -130,6 +130,7 @@
   realtime window_start = 0.0;
   realtime window_end = 0.0;
   longint offered_samples = 0;
+  int window_events = -1;
   int dropped_before = -1;
   int dropped_after = -1;
 
@@ -329,6 +330,7 @@
       window_armed = 1'b0;
       window_open = 1'b1;
       window_start = last_link_rise;
+      window_events = bus_events.size();
     end
     if (valid && window_open)
       offered_samples += 2;
@@ -564,6 +566,7 @@
             link_cycle(1'b1, beat == 0, pattern_beat(int'(word[1]), int'(word[0]), beat));
         end
         OP_RESET: begin
+          pipit_event_clock_pkg::armed = 1'b0;
           #(real'(word[23:16]) / 2.0);
           $display("[%0.1f ns] rst_n asserted for %0d ns", $realtime, word[15:0]);
           reset_low_ns = real'(word[15:0]);
@@ -573,6 +576,7 @@
           join_none
         end
         OP_SOFT_RESET: begin
+          pipit_event_clock_pkg::armed = 1'b0;
           $display("[%0.1f ns] soft reset", $realtime);
           forks_open++;
           fork
@@ -588,6 +592,7 @@
           join_none
         end
         OP_BIST: begin
+          pipit_event_clock_pkg::armed = 1'b0;
           $display("[%0.1f ns] BIST start", $realtime);
           forks_open++;
           fork
@@ -604,6 +609,7 @@
         OP_WAIT_READY: begin
           wait_ready(int'(word[23:0]), 1'b1);
           $display("[%0.1f ns] chip ready", $realtime);
+          pipit_event_clock_pkg::armed = 1'b1;
         end
         OP_SENSOR_CLOCK: begin
           if (word[0]) begin
@@ -1117,11 +1123,39 @@
     $finish;
   endtask
 
+  // Check that each lane's event register took a clock edge for every event sent and for nothing else
+  // Only a bench that binds the check finds the clock gates, and +event_clock_check demands them. The check judges a
+  // case from its start, except from a reset, soft reset or BIST start until the chip is ready.
+  task automatic check_event_clock();
+    int found;
+    pipit_event_clock_pkg::armed = 1'b0;
+    found = 0;
+    for (int lane = 0; lane < 2; lane++)
+      found += pipit_event_clock_pkg::event_gates[lane] + pipit_event_clock_pkg::queue_gates[lane];
+    if (found == 0 && !$test$plusargs("event_clock_check")) begin
+      $display("[%0.1f ns] event register clock not watched in this bench", $realtime);
+      return;
+    end
+    for (int lane = 0; lane < 2; lane++) begin
+      $display("[%0.1f ns] event register clock, %s", $realtime, pipit_event_clock_pkg::summary(lane));
+      if (pipit_event_clock_pkg::event_gates[lane] != 1 || pipit_event_clock_pkg::queue_gates[lane] != 1)
+        fail($sformatf("found %0d event-register and %0d queue clock gates of lane %0d, 1 of each expected",
+                       pipit_event_clock_pkg::event_gates[lane], pipit_event_clock_pkg::queue_gates[lane], lane));
+      if (pipit_event_clock_pkg::faults[lane] != 0)
+        fail($sformatf("lane %0d event register: %0d clock cycles where its edge and an event sent disagree", lane,
+                       pipit_event_clock_pkg::faults[lane]));
+      if (pipit_event_clock_pkg::edges[lane] == 0)
+        fail($sformatf("no event-register clock edge of lane %0d was checked", lane));
+    end
+  endtask
+
   // Runs driven by a case file
   task automatic run_case(string name);
     load_case(name);
+    pipit_event_clock_pkg::start();
     run_program();
     check_events();
+    check_event_clock();
   endtask
 
   // Only the sustained run prints the throughput figure, so that sign-off takes it from there and not from the
@@ -1149,6 +1183,32 @@
     end
   endtask
 
+  // Report the power window of the MIN_COUNT power run and the share of its events left out
+  // The case sends the same frames twice, first at MIN_COUNT 0 and after a soft reset at the value that it writes.
+  // The window opens in the second pass, once every event of the first has reached the bus, and the share is the
+  // part of the first pass's events that the second leaves out.
+  task automatic report_min_count_power();
+    int first_pass;
+    int second_pass;
+    real share;
+    first_pass = window_events;
+    second_pass = bus_events.size() - window_events;
+    if (window_events <= 0 || window_end <= window_start) begin
+      fail("power window or first pass missing");
+      return;
+    end
+    share = 100.0 * real'(first_pass - second_pass) / real'(first_pass);
+    $display("FIGURE min_count_power_start_ns %0.1f", window_start);
+    $display("FIGURE min_count_power_end_ns %0.1f", window_end);
+    $display("[%0.1f ns] window %0.2f us; %0d events at MIN_COUNT 0 and %0d at MIN_COUNT %0d: %0.1f%% left out",
+             $realtime, (window_end - window_start) / 1000.0, first_pass, second_pass, shadow[REG_MIN_COUNT], share);
+    if (share < 100.0 / 3.0 || share > 200.0 / 3.0)
+      fail($sformatf("%0.1f%% of the events left out, a third to two thirds expected", share));
+    for (int lane = 0; lane < 2; lane++)
+      if (lane_drops[lane] != 0)
+        fail($sformatf("lane %0d dropped %0d events with the bus free", lane, lane_drops[lane]));
+  endtask
+
   // Register map
   task automatic run_registers();
     logic [15:0] seen;
@@ -1368,6 +1428,7 @@
     hold_worst_beats = 0;
     burst_left = 0;
     last_lane = -1;
+    window_events = -1;
   endtask
 
   // One part of a run
@@ -1417,6 +1478,10 @@
         if (latency_events == 0)
           fail("no event latency was measured");
       end
+      "min_count_power": begin
+        run_case("min_count_power/min_count_power");
+        report_min_count_power();
+      end
       "detect", "merge_split", "frames", "idle", "bist", "min_count_full", "min_count_live": run_case(name);
       default: fail($sformatf("unknown test %s", name));
     endcase
--- a/tb/pipit_tb_pkg.sv
+++ b/tb/pipit_tb_pkg.sv
@@ -118,3 +118,37 @@
   endfunction
 
 endpackage
+
+// Event-register clock counts
+// tests/event_clock_check.sv fills them where a bench binds it. The locked bench may not reach inside the design, so
+// there they stay at zero and its runs say that the clock was not watched.
+package pipit_event_clock_pkg;
+  bit armed = 1'b0;
+  int unsigned event_gates [2] = '{0, 0};
+  int unsigned queue_gates [2] = '{0, 0};
+  bit event_valid [2] = '{1'b0, 1'b0};
+  longint unsigned cycles [2] = '{0, 0};
+  longint unsigned edges [2] = '{0, 0};
+  longint unsigned sent [2] = '{0, 0};
+  longint unsigned faults [2] = '{0, 0};
+  longint unsigned test_cycles [2] = '{0, 0};
+
+  // Clear the counts and start judging
+  function automatic void start();
+    foreach (cycles[lane]) begin
+      cycles[lane] = 0;
+      edges[lane] = 0;
+      sent[lane] = 0;
+      faults[lane] = 0;
+      test_cycles[lane] = 0;
+    end
+    armed = 1'b1;
+  endfunction
+
+  function automatic string summary(int lane);
+    string counts;
+    counts = $sformatf("lane %0d: %0d clock cycles judged, %0d event-register edges, %0d events sent,", lane,
+                       cycles[lane], edges[lane], sent[lane]);
+    return $sformatf("%s %0d faults, %0d cycles in test mode not judged", counts, faults[lane], test_cycles[lane]);
+  endfunction
+endpackage
