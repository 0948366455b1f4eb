bench change: the run refused_beats, in which the input FIFO refuses plain beats and frame starts while
clk_core stands still, and beats while the chip waits for the lanes after a frame error, checked by DROPPED,
FRAME_ERRORS and every well's event

--- a/tb/pipit_tb.sv
+++ b/tb/pipit_tb.sv
@@ -156,10 +156,19 @@
   endfunction
 
   // Clocks
+  // A run may hold clk_core low between cycles by clearing core_running; the edges keep their times otherwise.
+  bit core_running = 1'b1;
+
   initial begin
     void'($value$plusargs("period_ns=%f", core_period));
     #($urandom_range(0, 8000) / 1000.0);
-    forever #(core_period / 2.0) clk_core = ~clk_core;
+    forever begin
+      #(core_period / 2.0);
+      if (clk_core)
+        clk_core = 1'b0;
+      else if (core_running)
+        clk_core = 1'b1;
+    end
   end
 
   // Sensor clock; the board's capture point is one nanosecond before each rise
@@ -1431,6 +1440,325 @@
     window_events = -1;
   endtask
 
+  // Refused beats: input FIFO depth, ramp and closing samples, and the beats of each part
+  localparam int FIFO_WORDS = 16;
+  localparam int RAMP_BASE = 100;
+  localparam int CLOSING_SAMPLE = -2000;
+  localparam int CLOSING_PACE = 10;
+  localparam int RAMP_BEATS = 160;
+  localparam int STALL_LEAD = 48;
+  localparam int STALL_REFUSED = 12;
+  localparam int RUNNING_BEATS = 64;
+  localparam int RUNNING_REFUSED = 3;
+  localparam int SHORT_FRAMES = 2;
+  localparam int SHORT_BEATS = 4;
+  localparam int HEAD_REFUSED = 6;
+  localparam int RESTART_PAUSE = 30;
+  localparam int FIRST_LEAD = 59;
+  localparam int LAST_LEAD = 139;
+  localparam int SEARCH_BEATS = 100;
+
+  // Ramp beats that the bench sent at a full FIFO, and the width that a ramp sample opens with
+  bit ramp_refused [BEATS_PER_FRAME];
+  int ramp_width = 1;
+
+  task automatic pause_bus(int cycles);
+    repeat (cycles)
+      link_cycle(1'b0, 1'($urandom), 24'($urandom));
+  endtask
+
+  // Drive a beat whose two wells get the same sample
+  task automatic sample_beat(bit frame_start, int sample);
+    link_cycle(1'b1, frame_start, {12'(sample), 12'(sample)});
+  endtask
+
+  task automatic ramp_beat(int beat);
+    sample_beat(beat == 0, RAMP_BASE + beat);
+  endtask
+
+  task automatic read_counters(output int dropped, output int frame_errors);
+    logic [15:0] value;
+    spi_read(REG_DROPPED, value);
+    dropped = int'(value);
+    spi_read(REG_FRAME_ERRORS, value);
+    frame_errors = int'(value);
+  endtask
+
+  task automatic soft_reset_chip();
+    $display("[%0.1f ns] soft reset", $realtime);
+    spi_write(REG_CONTROL, 16'h0001);
+    wait_ready(64 + 16 + 512 + 64, 1'b0);
+  endtask
+
+  // Stop clk_core low once the input FIFO has emptied, so that it takes exactly FIFO_WORDS beats
+  task automatic stop_core();
+    pause_bus(12);
+    @(negedge clk_core);
+    core_running = 1'b0;
+    $display("[%0.1f ns] clk_core stopped with the input FIFO empty", $realtime);
+  endtask
+
+  // Restart clk_core with the bus paused, and let the FIFO empty before the beats go on
+  // No beat may reach the FIFO while its read side frees the first words, since whether that beat finds room
+  // depends on the clocks' phase and the bench could not know it.
+  task automatic restart_core();
+    pause_bus(4);
+    core_running = 1'b1;
+    $display("[%0.1f ns] clk_core restarted", $realtime);
+    pause_bus(RESTART_PAUSE);
+  endtask
+
+  // Send the paced frame that closes every open pulse, then let the bus drain
+  task automatic closing_frame(int beats);
+    $display("[%0.1f ns] closing frame of %0d beats of %0d, one every %0d sensor_clk cycles", $realtime, beats,
+             CLOSING_SAMPLE, CLOSING_PACE);
+    pause_bus(40);
+    for (int beat = 0; beat < beats; beat++) begin
+      sample_beat(beat == 0, CLOSING_SAMPLE);
+      pause_bus(CLOSING_PACE - 1);
+    end
+    park_sensor();
+    drain_bus();
+  endtask
+
+  // Compare each well of a ramp frame with the events that the bus delivered from first_event on
+  // A ramp sample opens a pulse over a zero history, so every width scores alike and the shortest is chosen, and the
+  // closing sample ends it at once with count 2 and its own moment, so the area names the beat. A refused beat
+  // leaves both its wells silent. With known set the silent wells must be those of ramp_refused; otherwise any beat
+  // but beat 0 may be silent.
+  task automatic check_ramp_wells(int first_event, int beats, bit known, output int silent_wells);
+    int seen [2 * BEATS_PER_FRAME];
+    logic [63:0] first_word [2 * BEATS_PER_FRAME];
+    int well;
+    int beat;
+    int area;
+    int wrong;
+    string problem;
+    foreach (seen[index])
+      seen[index] = 0;
+    for (int index = first_event; index < bus_events.size(); index++) begin
+      well = int'(bus_events[index][63:53]);
+      if (seen[well] == 0)
+        first_word[well] = bus_events[index];
+      seen[well]++;
+    end
+    silent_wells = 0;
+    wrong = 0;
+    for (well = 0; well < 2 * BEATS_PER_FRAME; well++) begin
+      beat = well / 2;
+      area = CLOSING_SAMPLE + RAMP_BASE + beat;
+      problem = "";
+      if (seen[well] == 0) begin
+        if (beat < beats)
+          silent_wells++;
+        if (beat < beats && known && !ramp_refused[beat])
+          problem = $sformatf("no event, area %0d expected (beat %0d taken)", area, beat);
+        else if (beat < beats && !known && (beat == 0 || seen[well ^ 1] != 0))
+          problem = $sformatf("no event, area %0d expected (beat %0d, %s)", area, beat,
+                              beat == 0 ? "the frame start" : "its other well closed");
+      end else if (beat >= beats) begin
+        problem = $sformatf("no event expected past the ramp frame, got %s", describe(first_word[well]));
+      end else if (known && ramp_refused[beat]) begin
+        problem = $sformatf("no event expected (beat %0d refused), got %s", beat, describe(first_word[well]));
+      end else if (seen[well] > 1) begin
+        problem = $sformatf("%0d events, the first %s", seen[well], describe(first_word[well]));
+      end else if ($signed(first_word[well][40:23]) != area) begin
+        problem = $sformatf("area %0d expected (beat %0d), got %s (the sample of beat %0d)", area, beat,
+                            describe(first_word[well]), $signed(first_word[well][40:23]) - CLOSING_SAMPLE - RAMP_BASE);
+      end else if (first_word[well][52:50] != 3'(ramp_width) || first_word[well][49:44] != 6'd2 ||
+                   first_word[well][43:41] != 3'b000 || $signed(first_word[well][22:0]) != CLOSING_SAMPLE) begin
+        problem = $sformatf("width %0d, count 2, no flags and moment %0d expected, got %s", ramp_width,
+                            CLOSING_SAMPLE, describe(first_word[well]));
+      end
+      if (problem != "") begin
+        wrong++;
+        if (wrong <= 5)
+          fail($sformatf("well %0d: %s", well, problem));
+      end
+    end
+    $display("[%0.1f ns] %0d events, %0d wells of %0d ramp beats silent, %0d wells wrong", $realtime,
+             bus_events.size() - first_event, silent_wells, beats, wrong);
+    if (wrong != 0)
+      fail($sformatf("%0d wells wrong", wrong));
+    expect_register(REG_EVENT_DROPS0, 16'h0000, "(paced closing frame)");
+    expect_register(REG_EVENT_DROPS1, 16'h0000, "(paced closing frame)");
+  endtask
+
+  // Close the ramp frame and check its wells and the counters after it
+  // The closing frame's start is a frame error, since the ramp frame is short.
+  task automatic close_and_check(int first_event, int beats, bit known, int dropped_before, int dropped,
+                                 int frame_errors, int quiet_refused);
+    int silent_wells;
+    closing_frame(beats);
+    check_ramp_wells(first_event, beats, known, silent_wells);
+    if (silent_wells != dropped - dropped_before - 2 * quiet_refused)
+      fail($sformatf("%0d silent wells, but DROPPED rose by %0d with %0d refused beats outside the ramp frame",
+                     silent_wells, dropped - dropped_before, quiet_refused));
+    expect_register(REG_DROPPED, 16'(dropped), "(paced closing frame)");
+    expect_register(REG_FRAME_ERRORS, 16'(frame_errors + 1), "(the closing frame's start)");
+  endtask
+
+  // Plain beats refused while clk_core stands still, inside a ramp frame whose later beats keep their numbers
+  task automatic refused_plain_beats();
+    int dropped_before;
+    int errors_before;
+    int dropped;
+    int frame_errors;
+    int first_event;
+    int refused_last;
+    read_counters(dropped_before, errors_before);
+    first_event = bus_events.size();
+    foreach (ramp_refused[beat])
+      ramp_refused[beat] = 1'b0;
+    refused_last = STALL_LEAD + FIFO_WORDS + STALL_REFUSED - 1;
+    $display("[%0.1f ns] ramp frame of %0d beats, clk_core stopped across beats %0d to %0d", $realtime, RAMP_BEATS,
+             STALL_LEAD, refused_last);
+
+    // Fill the FIFO with the ramp, then offer more of it
+    pause_bus(4);
+    for (int beat = 0; beat < STALL_LEAD; beat++)
+      ramp_beat(beat);
+    stop_core();
+    for (int beat = STALL_LEAD; beat <= refused_last; beat++) begin
+      ramp_beat(beat);
+      ramp_refused[beat] = (beat >= STALL_LEAD + FIFO_WORDS);
+    end
+
+    // Send the rest of the frame after the restart
+    restart_core();
+    for (int beat = refused_last + 1; beat < RAMP_BEATS; beat++)
+      ramp_beat(beat);
+    pause_bus(20);
+    read_counters(dropped, frame_errors);
+    $display("[%0.1f ns] beats %0d to %0d sent at a full FIFO: DROPPED %0d to %0d, FRAME_ERRORS %0d to %0d",
+             $realtime, STALL_LEAD + FIFO_WORDS, refused_last, dropped_before, dropped, errors_before, frame_errors);
+    if (dropped - dropped_before != 2 * STALL_REFUSED)
+      fail($sformatf("DROPPED rose from %0d to %0d, by %0d expected for %0d beats refused at a full FIFO",
+                     dropped_before, dropped, 2 * STALL_REFUSED, STALL_REFUSED));
+    if (frame_errors != errors_before)
+      fail($sformatf("FRAME_ERRORS rose from %0d to %0d with no frame start refused", errors_before, frame_errors));
+    close_and_check(first_event, RAMP_BEATS, 1'b1, dropped_before, dropped, frame_errors, 0);
+  endtask
+
+  // Plain beats and frame starts refused in one run while clk_core stands still
+  // The FIFO holds beats of the quiet running frame, and the run refuses more of them, the short quiet frames
+  // whole, and the head of the ramp frame. Every refused frame start is a frame error: the first because the running
+  // frame is short, the others as later frame starts of one run.
+  task automatic refused_frame_starts();
+    int dropped_before;
+    int errors_before;
+    int dropped;
+    int frame_errors;
+    int first_event;
+    int quiet_refused;
+    int starts;
+    read_counters(dropped_before, errors_before);
+    first_event = bus_events.size();
+    foreach (ramp_refused[beat])
+      ramp_refused[beat] = (beat < HEAD_REFUSED);
+    quiet_refused = RUNNING_REFUSED + SHORT_FRAMES * SHORT_BEATS;
+    starts = SHORT_FRAMES + 1;
+    $display("[%0.1f ns] clk_core stopped across %0d beats of the running frame, %0d short frames and %s %0d",
+             $realtime, RUNNING_REFUSED, SHORT_FRAMES, "the ramp frame's beats 0 to", HEAD_REFUSED - 1);
+
+    // Start the running frame, then stop the core clock and fill the FIFO with it
+    pause_bus(4);
+    sample_beat(1'b1, 0);
+    repeat (RUNNING_BEATS - 1)
+      sample_beat(1'b0, 0);
+    stop_core();
+    repeat (FIFO_WORDS + RUNNING_REFUSED)
+      sample_beat(1'b0, 0);
+
+    // Offer the short frames and the head of the ramp frame at the full FIFO
+    repeat (SHORT_FRAMES) begin
+      sample_beat(1'b1, 0);
+      repeat (SHORT_BEATS - 1)
+        sample_beat(1'b0, 0);
+    end
+    for (int beat = 0; beat < HEAD_REFUSED; beat++)
+      ramp_beat(beat);
+
+    // Send the rest of the ramp frame after the restart
+    restart_core();
+    for (int beat = HEAD_REFUSED; beat < RAMP_BEATS; beat++)
+      ramp_beat(beat);
+    pause_bus(20);
+    read_counters(dropped, frame_errors);
+    $display("[%0.1f ns] %0d beats, %0d frame starts, sent at a full FIFO: DROPPED %0d to %0d, FRAME_ERRORS %0d to %0d",
+             $realtime, quiet_refused + HEAD_REFUSED, starts, dropped_before, dropped, errors_before, frame_errors);
+    if (dropped - dropped_before != 2 * (quiet_refused + HEAD_REFUSED))
+      fail($sformatf("DROPPED rose from %0d to %0d, by %0d expected for %0d beats refused at a full FIFO",
+                     dropped_before, dropped, 2 * (quiet_refused + HEAD_REFUSED), quiet_refused + HEAD_REFUSED));
+    if (frame_errors - errors_before != starts)
+      fail($sformatf("FRAME_ERRORS rose from %0d to %0d, by %0d expected for the refused frame starts", errors_before,
+                     frame_errors, starts));
+    close_and_check(first_event, RAMP_BEATS, 1'b1, dropped_before, dropped, frame_errors, quiet_refused);
+  endtask
+
+  // Beats refused while the unit waits for the lanes after a frame error on a continuous bus
+  // Whether the FIFO fills before the lanes empty depends on the clocks' phase, so the first frame's length is tried
+  // in turn, each from a soft reset, until DROPPED shows a refusal. The refused beats are then known only by their
+  // number, so the ramp frame's silent wells must match DROPPED.
+  task automatic refused_after_frame_error();
+    int dropped_before;
+    int errors_before;
+    int dropped;
+    int frame_errors;
+    int first_event;
+    int found;
+    found = -1;
+    for (int lead = FIRST_LEAD; lead <= LAST_LEAD; lead++) begin
+      soft_reset_chip();
+      read_counters(dropped_before, errors_before);
+      first_event = bus_events.size();
+
+      // Send the first frame, then at once a frame start that is a frame error, and the ramp
+      pause_bus(4);
+      sample_beat(1'b1, 0);
+      repeat (lead)
+        sample_beat(1'b0, 0);
+      for (int beat = 0; beat < SEARCH_BEATS; beat++)
+        ramp_beat(beat);
+      pause_bus(20);
+      read_counters(dropped, frame_errors);
+      $display("[%0.1f ns] first frame of 1 + %0d beats, then the ramp: DROPPED %0d to %0d, FRAME_ERRORS %0d to %0d",
+               $realtime, lead, dropped_before, dropped, errors_before, frame_errors);
+      if (frame_errors - errors_before != 1)
+        fail($sformatf("FRAME_ERRORS rose from %0d to %0d, by 1 expected for one early frame start", errors_before,
+                       frame_errors));
+      if (dropped != dropped_before) begin
+        found = lead;
+        break;
+      end
+    end
+    if (found < 0) begin
+      fail($sformatf("no first-frame length from %0d to %0d beats gave a refused beat after the frame error",
+                     FIRST_LEAD, LAST_LEAD));
+      return;
+    end
+    $display("[%0.1f ns] precondition met: first frame of 1 + %0d beats, DROPPED rose by %0d", $realtime, found,
+             dropped - dropped_before);
+    close_and_check(first_event, SEARCH_BEATS, 1'b0, dropped_before, dropped, frame_errors, 0);
+  endtask
+
+  // Beats refused at a full input FIFO, seen only through the registers and the event bus
+  task automatic run_refused_beats();
+    spi_write(REG_THRESH_HIGH, 16'd60);
+    spi_write(REG_THRESH_LOW, 16'd20);
+    spi_write(REG_MERGE_WINDOW, 16'd1);
+    expect_register(REG_THRESH_HIGH, 16'd60, "(written)");
+    expect_register(REG_THRESH_LOW, 16'd20, "(written)");
+    expect_register(REG_MERGE_WINDOW, 16'd1, "(written)");
+    ramp_width = (num_widths == 3) ? 2 : 1;
+    $display("[%0.1f ns] THRESH_HIGH 60, THRESH_LOW 20, MERGE_WINDOW 1, ramp events of width %0d", $realtime,
+             ramp_width);
+    refused_plain_beats();
+    soft_reset_chip();
+    refused_frame_starts();
+    refused_after_frame_error();
+  endtask
+
   // One part of a run
   task automatic run_test(string name);
     case (name)
@@ -1482,6 +1810,7 @@
         run_case("min_count_power/min_count_power");
         report_min_count_power();
       end
+      "refused_beats": run_refused_beats();
       "detect", "merge_split", "frames", "idle", "bist", "min_count_full", "min_count_live": run_case(name);
       default: fail($sformatf("unknown test %s", name));
     endcase
