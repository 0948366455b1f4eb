--- a/tb/pipit_tb_pkg.sv
+++ b/tb/pipit_tb_pkg.sv
@@ -11,6 +11,7 @@
   localparam logic [6:0] REG_THRESH_LOW    = 7'h04;
   localparam logic [6:0] REG_MERGE_WINDOW  = 7'h05;
   localparam logic [6:0] REG_WIDTHS        = 7'h06;
+  localparam logic [6:0] REG_MIN_COUNT     = 7'h07;
   localparam logic [6:0] REG_GAIN          = 7'h08;
   localparam logic [6:0] REG_DROPPED       = 7'h10;
   localparam logic [6:0] REG_FRAME_ERRORS  = 7'h11;
@@ -40,6 +41,8 @@
   localparam logic [3:0] OP_MARK         = 4'hA;
   localparam logic [3:0] OP_PATTERN      = 4'hB;
   localparam logic [3:0] OP_ZEROS        = 4'hC;
+  localparam logic [3:0] OP_WRITE_LIVE   = 4'hD;
+  localparam logic [3:0] OP_WINDOW       = 4'hE;
   localparam logic [3:0] OP_END          = 4'hF;
 
   localparam int MARK_DROPPED_BEFORE     = 0;
@@ -64,6 +67,7 @@
       REG_THRESH_LOW:   return 16'h0080;
       REG_MERGE_WINDOW: return 16'h0002;
       REG_WIDTHS:       return 16'(num_widths);
+      REG_MIN_COUNT:    return 16'h0000;
       default: begin
         if (address >= REG_GAIN && address < REG_GAIN + 7'(num_widths))
           return 16'h0080;
@@ -78,6 +82,7 @@
       REG_THRESH_HIGH:  return 16'hFFFF;
       REG_THRESH_LOW:   return 16'hFFFF;
       REG_MERGE_WINDOW: return 16'h000F;
+      REG_MIN_COUNT:    return 16'h003F;
       default: begin
         if (address >= REG_GAIN && address < REG_GAIN + 7'(num_widths))
           return 16'h00FF;
--- a/tb/pipit_tb.sv
+++ b/tb/pipit_tb.sv
@@ -81,6 +81,19 @@
   int check_mode = MODE_EXACT;
   int expected_count = 0;
 
+  // Writes of MIN_COUNT while beats stream: the write in flight, and for each write the listed events that close in
+  // its window (first index from 0, and number), the old and new value, and the first beat after the write
+  logic [6:0] live_address = '0;
+  logic [15:0] live_data = '0;
+  int live_old = 0;
+  int live_new = 0;
+  int live_beat = 0;
+  int window_first [$];
+  int window_count [$];
+  int window_old [$];
+  int window_new [$];
+  int window_beat [$];
+
   // Event bus as the board captured it
   logic [63:0] bus_events [$];
   realtime bus_times [$];
@@ -102,6 +115,15 @@
   int burst_left = 0;
   int burst_checks = 0;
 
+  // Capture time of each beat of the current frame, and the latency of events that the bus delivers while watched:
+  // from the capture of the beat that closed the event to the board's capture of the event's first beat
+  realtime beat_capture [BEATS_PER_FRAME];
+  int link_beat = -1;
+  bit latency_watch = 1'b0;
+  int latency_events = 0;
+  realtime latency_min = 0.0;
+  realtime latency_max = 0.0;
+
   // Workload window
   bit window_armed = 1'b0;
   bit window_open = 1'b0;
@@ -157,6 +179,16 @@
     end
   end
 
+  // Bound on the latency of an event on an idle bus, from the capture of the beat that closes it to the board's
+  // capture of its first beat. An event enters its lane's queue nine core cycles after its beat is read from the
+  // input FIFO, and at most 14. At nine cycles the min_count run measured 179 to 199 ns over all phases of the clocks,
+  // so the bound is 200 ns and the five core cycles between nine and 14.
+  localparam real LATENCY_NINE_NS = 200.0;
+
+  function automatic real latency_bound();
+    return LATENCY_NINE_NS + 5.0 * core_period;
+  endfunction
+
   // Capture one beat as the board does and check the bus protocol
   function automatic void capture_bus();
     logic [63:0] word;
@@ -214,9 +246,21 @@
 
   function automatic void deliver(logic [63:0] word);
     int lane;
+    realtime latency;
     lane = event_lane(word);
     bus_events.push_back(word);
     bus_times.push_back($realtime);
+    if (latency_watch) begin
+      latency = $realtime - 6.0 * LINK_HALF - beat_capture[word[63:54]];
+      if (latency_events == 0 || latency < latency_min)
+        latency_min = latency;
+      if (latency_events == 0 || latency > latency_max)
+        latency_max = latency;
+      latency_events++;
+      if (latency > latency_bound())
+        fail($sformatf("event on the bus %0.1f ns after the capture of its beat, over %0.1f ns: %s", latency,
+                       latency_bound(), describe(word)));
+    end
     if (alternation_on) begin
       alternation_count++;
       if (alternation_count > 8 && lane == last_lane) begin
@@ -288,6 +332,11 @@
     end
     if (valid && window_open)
       offered_samples += 2;
+    if (valid) begin
+      link_beat = frame_start ? 0 : link_beat < 0 ? -1 : link_beat + 1;
+      if (link_beat >= 0 && link_beat < BEATS_PER_FRAME)
+        beat_capture[link_beat] = last_link_rise + 2.0 * LINK_HALF;
+    end
   endtask
 
   task automatic park_sensor();
@@ -571,6 +620,32 @@
           park_sensor();
           spi_write(word[22:16], word[15:0]);
         end
+        OP_WRITE_LIVE: begin
+          // The write overlaps the beats that follow it; chip select must fall 2 ns after the link edge at which the
+          // last beat was driven, as the case's windows assume
+          if (spi_busy || forks_open > 0 || $realtime - cs_rise_time < CS_HIGH_MIN || $realtime - last_link_rise > 2.5)
+            fail($sformatf("write %h while beats stream cannot start 2 ns after the launch of a beat", word));
+          live_address = word[22:16];
+          live_data = word[15:0];
+          live_old = int'(shadow[live_address]);
+          live_new = int'(live_data & writable_mask(live_address, num_widths));
+          live_beat = link_beat + 1;
+          $display("[%0.1f ns] write %04h to register %02h while beats stream", $realtime, live_data, live_address);
+          forks_open++;
+          fork
+            begin
+              spi_write(live_address, live_data);
+              forks_open--;
+            end
+          join_none
+        end
+        OP_WINDOW: begin
+          window_first.push_back(int'(word[27:14]));
+          window_count.push_back(int'(word[13:0]));
+          window_old.push_back(live_old);
+          window_new.push_back(live_new);
+          window_beat.push_back(live_beat);
+        end
         OP_HOLD: begin
           hold_random = word[1];
           if (!word[1])
@@ -660,6 +735,8 @@
     expected_index = 0;
     seen_index = 0;
     faults = 0;
+    if (window_first.size() != 0)
+      fail("a case with writes while beats stream needs the subsequence check");
     while (expected_index < expected_count || seen_index < bus_events.size()) begin
       if (expected_index < expected_count && seen_index < bus_events.size() &&
           expected_words[1 + expected_index] == bus_events[seen_index]) begin
@@ -687,20 +764,104 @@
     expect_register(REG_EVENT_DROPS1, 16'h0000, "(no drops expected)");
   endtask
 
+  // Window of a write while beats stream that holds an expected event (1 up to expected_count), or -1
+  function automatic int event_window(int index);
+    foreach (window_first[window])
+      if (index > window_first[window] && index <= window_first[window] + window_count[window])
+        return window;
+    return -1;
+  endfunction
+
+  // Expected events that the bus delivered, and each lane's drop count, for the windows of writes to MIN_COUNT
+  bit delivered [int];
+  int lane_drops [2];
+
+  // Find, for each write of MIN_COUNT while beats stream, one beat at which both lanes change from the old value to
+  // the new one. Events of the window's beats before it are judged by the old value, the others by the new one. A
+  // beat is a candidate when every event of the window that the bus delivered passes by it. One candidate of each
+  // window must give both lanes together as many passing events of the windows as their drop counts and the bus
+  // need: events that pass are delivered or dropped, and events left out are neither.
+  task automatic resolve_windows(int offered [2], int matched [2], output int passed [2]);
+    string reach [longint];
+    string grown [longint];
+    longint need;
+    int needed [2];
+    int first;
+    int last;
+    reach[0] = "";
+    foreach (window_first[window]) begin
+      int beats [$];
+      int kept;
+      first = window_first[window] + 1;
+      last = window_first[window] + window_count[window];
+      for (int index = first; index <= last; index++)
+        if (beats.size() == 0 || beats[$] != int'(expected_words[index][63:54]))
+          beats.push_back(int'(expected_words[index][63:54]));
+      beats.push_back(BEATS_PER_FRAME);
+      grown.delete();
+      kept = 0;
+      foreach (beats[candidate]) begin
+        int count [2];
+        bit fits;
+        count[0] = 0;
+        count[1] = 0;
+        fits = 1'b1;
+        for (int index = first; index <= last; index++) begin
+          int limit;
+          limit = int'(expected_words[index][63:54]) < beats[candidate] ? window_old[window] : window_new[window];
+          if (int'(expected_words[index][49:44]) >= limit)
+            count[event_lane(expected_words[index])]++;
+          else if (delivered.exists(index))
+            fits = 1'b0;
+        end
+        if (!fits)
+          continue;
+        kept++;
+        foreach (reach[key])
+          grown[key + longint'(count[0]) * 65536 + longint'(count[1])] = {reach[key],
+              $sformatf(" %0d (%0d after the write)", beats[candidate], beats[candidate] - window_beat[window])};
+      end
+      $display("[%0.1f ns] MIN_COUNT %0d to %0d: %0d events in the window, beats %0d to %0d, %0d beats fit the bus",
+               $realtime, window_old[window], window_new[window], window_count[window],
+               window_count[window] == 0 ? -1 : int'(expected_words[first][63:54]),
+               window_count[window] == 0 ? -1 : int'(expected_words[last][63:54]), kept);
+      reach = grown;
+    end
+    for (int lane = 0; lane < 2; lane++)
+      needed[lane] = lane_drops[lane] - offered[lane] + matched[lane];
+    need = longint'(needed[0]) * 65536 + longint'(needed[1]);
+    if (needed[0] >= 0 && needed[1] >= 0 && reach.exists(need)) begin
+      $display("[%0.1f ns] first beat of each window whose events both lanes judged by the new value:%s", $realtime,
+               reach[need]);
+      passed = needed;
+    end else begin
+      fail($sformatf("no beat of change per window, the same for both lanes, gives lane 0 %0d and lane 1 %0d %s",
+                     needed[0], needed[1], "passing events in the windows"));
+      passed[0] = 0;
+      passed[1] = 0;
+    end
+  endtask
+
   task automatic compare_subsequence();
     int matched [2];
     int offered [2];
     int expected_index [2];
+    int passed [2];
     int faults;
     logic [15:0] drops;
     faults = 0;
+    delivered.delete();
     for (int lane = 0; lane < 2; lane++) begin
       matched[lane] = 0;
       offered[lane] = 0;
       expected_index[lane] = 1;
+      passed[lane] = 0;
     end
+
+    // Events in the window of a write to MIN_COUNT count as offered only once the windows are resolved
     for (int index = 1; index <= expected_count; index++)
-      offered[event_lane(expected_words[index])]++;
+      if (event_window(index) < 0)
+        offered[event_lane(expected_words[index])]++;
     foreach (bus_events[seen_index]) begin
       int lane;
       bit found;
@@ -712,6 +873,7 @@
         expected_index[lane]++;
         if (event_lane(candidate) == lane && candidate == bus_events[seen_index]) begin
           found = 1'b1;
+          delivered[expected_index[lane] - 1] = 1'b1;
           break;
         end
       end
@@ -727,11 +889,17 @@
     end
     for (int lane = 0; lane < 2; lane++) begin
       spi_read(lane == 0 ? REG_EVENT_DROPS0 : REG_EVENT_DROPS1, drops);
+      lane_drops[lane] = int'(drops);
+    end
+    if (window_first.size() != 0)
+      resolve_windows(offered, matched, passed);
+    for (int lane = 0; lane < 2; lane++) begin
+      offered[lane] += passed[lane];
       $display("[%0.1f ns] lane %0d: model %0d events, bus %0d, EVENT_DROPS%0d %0d", $realtime, lane,
-               offered[lane], matched[lane], lane, drops);
-      if (int'(drops) != offered[lane] - matched[lane])
+               offered[lane], matched[lane], lane, lane_drops[lane]);
+      if (lane_drops[lane] != offered[lane] - matched[lane])
         fail($sformatf("lane %0d lost %0d events but EVENT_DROPS%0d reads %0d", lane,
-                       offered[lane] - matched[lane], lane, drops));
+                       offered[lane] - matched[lane], lane, lane_drops[lane]));
       if (matched[lane] == 0)
         fail($sformatf("lane %0d delivered no event", lane));
       spi_write(lane == 0 ? REG_EVENT_DROPS0 : REG_EVENT_DROPS1, 16'h1234);
@@ -1038,12 +1206,14 @@
 
     // Soft reset keeps the register file
     spi_write(REG_THRESH_HIGH, 16'h2345);
+    spi_write(REG_MIN_COUNT, 16'hFFE5);
     spi_write(REG_CONTROL, 16'h0001);
     spi_read(REG_STATUS, seen);
     if (!seen[STATUS_BUSY])
       fail($sformatf("STATUS %04h right after a soft reset, BUSY expected", seen));
     wait_ready(64 + 16 + 512 + 64, 1'b0);
     expect_register(REG_THRESH_HIGH, 16'h2345, "(kept by soft reset)");
+    expect_register(REG_MIN_COUNT, 16'h0025, "(kept by soft reset)");
     expect_register(REG_STATUS, 16'h0000, "(not synced after soft reset)");
   endtask
 
@@ -1088,6 +1258,7 @@
     $display("[%0.1f ns] rst_n during transfers", $realtime);
     foreach (reset_edges[step]) begin
       spi_write(REG_MERGE_WINDOW, 16'h0009);
+      spi_write(REG_MIN_COUNT, 16'h0011);
       spi_take();
       if (step % 2 == 0)
         spi_transfer({1'b0, REG_THRESH_HIGH}, 16'h4321, 24, seen, reset_edges[step]);
@@ -1098,6 +1269,7 @@
       reset_shadow();
       expect_register(REG_THRESH_HIGH, 16'h0100, $sformatf("(rst_n at edge %0d)", reset_edges[step]));
       expect_register(REG_MERGE_WINDOW, 16'h0002, "(reset by rst_n)");
+      expect_register(REG_MIN_COUNT, 16'h0000, "(reset by rst_n)");
       #(5000.0);
       expect_register(REG_THRESH_HIGH, 16'h0100, "(no late write after rst_n)");
     end
@@ -1183,13 +1355,24 @@
     expect_register(REG_ID, ID_VALUE, "(after rst_n)");
   endtask
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    void'($urandom(seed));
-    $display("[%0.1f ns] run %s, seed %0d", $realtime, test_name, seed);
-    start_chip();
-    case (test_name)
+  // Clear what the bench recorded of the bus and the case, before the next part of a run
+  task automatic clear_run();
+    bus_events.delete();
+    bus_times.delete();
+    window_first.delete();
+    window_count.delete();
+    window_old.delete();
+    window_new.delete();
+    window_beat.delete();
+    hold_run = 1'b0;
+    hold_worst_beats = 0;
+    burst_left = 0;
+    last_lane = -1;
+  endtask
+
+  // One part of a run
+  task automatic run_test(string name);
+    case (name)
       "registers": run_registers();
       "spi": run_spi();
       "registers_spi": begin
@@ -1223,9 +1406,46 @@
         run_case("sensor_stop");
         stopped_link_timing();
       end
-      "detect", "merge_split", "frames", "idle", "bist": run_case(test_name);
-      default: fail($sformatf("unknown test %s", test_name));
+      "min_count": begin
+        // Passing events reach the idle bus within the latency bound
+        latency_watch = 1'b1;
+        latency_events = 0;
+        run_case("min_count");
+        latency_watch = 1'b0;
+        $display("[%0.1f ns] %0d events on the bus %0.1f to %0.1f ns after the capture of their beat, bound %0.1f ns",
+                 $realtime, latency_events, latency_min, latency_max, latency_bound());
+        if (latency_events == 0)
+          fail("no event latency was measured");
+      end
+      "detect", "merge_split", "frames", "idle", "bist", "min_count_full", "min_count_live": run_case(name);
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // A run is one test, or several joined by '+', each from its own chip reset
+  initial begin
+    string tests;
+    string parts [$];
+    int start;
+    void'($value$plusargs("test=%s", tests));
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    if (tests == "")
+      tests = test_name;
+    start = 0;
+    for (int position = 0; position <= tests.len(); position++)
+      if (position == tests.len() || tests[position] == "+") begin
+        parts.push_back(tests.substr(start, position - 1));
+        start = position + 1;
+      end
+    foreach (parts[index]) begin
+      test_name = parts[index];
+      if (index > 0)
+        clear_run();
+      $display("[%0.1f ns] run %s, seed %0d", $realtime, test_name, seed);
+      start_chip();
+      run_test(test_name);
+    end
     finish_run();
   end
 
