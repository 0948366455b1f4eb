// Pipit-PDET input and reset bench
`timescale 1ns / 1ps

module pipit_extra_tb;
  import pipit_tb_pkg::*;

  localparam real LINK_HALF = 5.0;
  localparam real SPI_HALF = 20.0;
  localparam real CS_HIGH_MIN = 100.0;
  localparam real RESET_LOW_MIN = 100.0;
  localparam real WATCHDOG_NS = 1.0e6;
  localparam real SEARCH_WATCHDOG_NS = 6.0e6;

  // Input FIFO words, and beats offered in each stall of clk_core
  localparam int FIFO_WORDS = 16;
  localparam int STALL_BEATS = 40;
  localparam int STALLS = 16;
  localparam int LEAD_BEATS = 64;

  // Beat labels, samples and frame lengths of the frame-rule runs
  localparam int LABEL_FRAME = 4096;
  localparam int RAMP_BASE = 100;
  localparam int CLOSING_SAMPLE = -2000;
  localparam int CLOSING_PACE = 10;
  localparam int SHIFTED_BEATS = 300;
  localparam int RESTARTED_BEATS = 200;
  localparam int WELLS = 2 * BEATS_PER_FRAME;
  localparam int PHASE_STEPS = 12;

  // Beats of the runs with clk_core stopped across several frame starts
  localparam int RUNNING_BEATS = 64;
  localparam int REFUSED_LEAD = 3;
  localparam int GAP_BEATS = 3;
  localparam int REFUSED_LAST = 5;
  localparam int STOPPED_FRAME_BEATS = 300;
  localparam int LOST_COUNT_MAX = 63;

  // SRAM macros, and the core cycles before rst_n in which the BIST clock must run
  localparam int MACROS = 12;
  localparam int BIST_WINDOW_CYCLES = 3;

  // Chip ports
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        sensor_clk = 1'b0;
  logic        sensor_valid = 1'b0;
  logic        sensor_frame = 1'b0;
  logic [23:0] sensor_data = '0;
  wire         event_clk;
  wire         event_valid;
  wire         event_first;
  wire  [15:0] event_data;
  logic        event_hold = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        test_mode = 1'b0;
  logic        test_scan_en = 1'b0;

  // The ports above bear the chip's port names
  pipit_chip dut (.*);

  string test_name = "fifo_overflow";
  int unsigned seed = 1;
  real core_period = 8.696;
  int errors = 0;
  bit core_running = 1'b1;
  realtime cs_rise_time = -1000.0;
  event link_rise;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR %0.1f ns [%s]: %s", $realtime, test_name, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Core clock, which the bench may hold low
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #($urandom_range(0, 8000) / 1000.0);
    forever begin
      #(core_period / 2.0);
      if (clk_core)
        clk_core = 1'b0;
      else if (core_running)
        clk_core = 1'b1;
    end
  end

  // Sensor clock
  initial begin
    #($urandom_range(0, 9000) / 1000.0);
    forever begin
      #(LINK_HALF);
      sensor_clk = !sensor_clk;
      if (sensor_clk)
        ->link_rise;
    end
  end

  // Watchdog, longer for the runs that search for a clock phase or run BIST twice
  initial begin
    string run_name;
    realtime limit;
    run_name = "fifo_overflow";
    void'($value$plusargs("test=%s", run_name));
    limit = (run_name == "fifo_overflow") ? WATCHDOG_NS : SEARCH_WATCHDOG_NS;
    #(limit);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // Drive one cycle of the sensor bus
  task automatic link_cycle(bit valid, bit frame_start, logic [23:0] data);
    @(link_rise);
    #2.0;
    sensor_valid = valid;
    sensor_frame = frame_start;
    sensor_data = data;
  endtask

  task automatic send_beats(int count, bit frame_start);
    for (int beat = 0; beat < count; beat++)
      link_cycle(1'b1, frame_start && beat == 0, 24'h000000);
  endtask

  task automatic idle_cycles(int count);
    repeat (count)
      link_cycle(1'b0, 1'($urandom), 24'($urandom));
  endtask

  // SPI master, mode 0
  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] write_data, input int edges,
                              output logic [15:0] read_data);
    logic [15:0] data;
    data = 'x;
    while ($realtime - cs_rise_time < CS_HIGH_MIN)
      #1.0;
    spi_cs_n = 1'b0;
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      if (edge_index <= 8)
        spi_mosi = command[8 - edge_index];
      else if (!command[7] && edge_index <= 24)
        spi_mosi = write_data[24 - edge_index];
      else
        spi_mosi = 1'($urandom);
      #(SPI_HALF - 1.0);
      if (edge_index > 16 && edge_index <= 32)
        data[32 - edge_index] = spi_miso;
      #1.0;
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    spi_cs_n = 1'b1;
    cs_rise_time = $realtime;
    read_data = data;
  endtask

  task automatic spi_write(logic [6:0] address, logic [15:0] data);
    logic [15:0] unused;
    spi_transfer({1'b0, address}, data, 24, unused);
  endtask

  task automatic spi_read(logic [6:0] address, output logic [15:0] data);
    spi_transfer({1'b1, address}, 16'h0000, 32, data);
    if ($isunknown(data))
      fail($sformatf("read of register %02h returned %h", address, data));
  endtask

  task automatic expect_register(logic [6:0] address, logic [15:0] expected, string what);
    logic [15:0] seen;
    spi_read(address, seen);
    if (seen !== expected)
      fail($sformatf("register %02h %s: expected %04h, read %04h", address, what, expected, seen));
  endtask

  // Poll STATUS until BUSY clears
  task automatic wait_ready(int bound_cycles);
    logic [15:0] status;
    realtime started;
    started = $realtime;
    forever begin
      spi_read(REG_STATUS, status);
      if (!status[STATUS_BUSY])
        break;
      if ($realtime - started > bound_cycles * core_period + 2000.0) begin
        fail($sformatf("STATUS.BUSY still set after %0d core cycles", bound_cycles));
        break;
      end
    end
  endtask

  // Reset the chip and wait for the clear sweep
  // Two-state simulation clears a flip-flop only on a falling reset edge, so rst_n falls three times, and chip
  // select is low across the second so that the SPI shift reset gets its edge too.
  task automatic start_chip();
    logic [15:0] id;
    $assertoff(0, dut);
    #1.0;
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    for (int pulse = 0; pulse < 2; pulse++) begin
      #(200.0 - 1.0);
      if (pulse == 0)
        spi_cs_n = 1'b0;
      #1.0;
      rst_n = 1'b0;
      #(RESET_LOW_MIN / 2.0);
      if (pulse == 0)
        spi_cs_n = 1'b1;
      #(RESET_LOW_MIN / 2.0);
      rst_n = 1'b1;
    end
    pipit_lane_clock_pkg::armed = 1'b1;
    $asserton(0, dut);
    cs_rise_time = $realtime;
    wait_ready(1000);
    spi_read(REG_ID, id);
    if (id !== ID_VALUE)
      fail($sformatf("ID reads %04h, expected %04h", id, ID_VALUE));
    $display("[%0.1f ns] chip ready, core period %0.3f ns", $realtime, core_period);
  endtask

  // Label of the beat on the sensor bus, frame * LABEL_FRAME + beat
  int bus_label = -1;

  // Mirror the link capture register and note each beat that the input FIFO refuses
  // A beat captured at a rising edge of sensor_clk is written at the next one unless the FIFO is full, and every
  // write clocks one word gate. The check takes the word-gate edges at each falling edge, so a captured beat whose
  // write edge passed no word gate was refused.
  bit refusal_watch = 1'b0;
  logic captured_valid = 1'b0;
  int captured_label = -1;
  logic written_valid = 1'b0;
  int written_label = -1;
  int refused_labels [$];
  realtime refused_times [$];

  always @(posedge sensor_clk) begin
    written_valid <= captured_valid;
    written_label <= captured_label;
    captured_valid <= sensor_valid;
    captured_label <= bus_label;
  end

  always @(negedge sensor_clk) begin
    int unsigned edges;
    edges = pipit_input_probe_pkg::take_cycle_edges();
    if (refusal_watch && edges > 1)
      fail($sformatf("input FIFO word gates passed %0d edges in one link cycle", edges));
    if (refusal_watch && written_valid === 1'b1 && edges == 0) begin
      refused_labels.push_back(written_label);
      refused_times.push_back($realtime);
    end
  end

  // Check that the probes found every gate and macro they follow
  task automatic check_probes();
    if (pipit_input_probe_pkg::word_gates != FIFO_WORDS)
      fail($sformatf("found %0d input FIFO word gates, %0d expected", pipit_input_probe_pkg::word_gates, FIFO_WORDS));
    if (pipit_bist_probe_pkg::bist_gates != 1)
      fail($sformatf("found %0d BIST clock gates, 1 expected", pipit_bist_probe_pkg::bist_gates));
    if (pipit_bist_probe_pkg::macros != MACROS)
      fail($sformatf("found %0d SRAM macros, %0d expected", pipit_bist_probe_pkg::macros, MACROS));
  endtask

  // Overflow the input FIFO while clk_core stands still
  // Each stall starts with the FIFO empty, so it takes FIFO_WORDS beats and drops the rest. A stall moves the
  // FIFO's head by FIFO_WORDS + 1 words (its beats and the lost count), so the sixteen stalls put each word at
  // the head once while it overflows.
  task automatic run_fifo_overflow();
    int dropped_total;
    int accepted;
    logic [15:0] status;
    logic [15:0] dropped;
    dropped_total = 0;
    accepted = LEAD_BEATS;

    // Take a frame start
    $display("[%0.1f ns] frame start and %0d beats", $realtime, LEAD_BEATS);
    send_beats(LEAD_BEATS, 1'b1);
    idle_cycles(4);
    spi_read(REG_STATUS, status);
    if (status !== 16'(1 << STATUS_SYNCED))
      fail($sformatf("STATUS %04h after a frame start, only SYNCED expected", status));
    expect_register(REG_DROPPED, 16'h0000, "(no drop before the stalls)");

    for (int stall = 0; stall < STALLS; stall++) begin
      // Let the FIFO empty, then stop the core clock low
      idle_cycles(12);
      refused_labels.delete();
      refused_times.delete();
      refusal_watch = 1'b1;
      @(negedge clk_core);
      core_running = 1'b0;

      // Offer more beats than the FIFO holds
      send_beats(STALL_BEATS, 1'b0);
      idle_cycles(4);

      // Restart the core clock and read what was dropped
      core_running = 1'b1;
      idle_cycles(20);
      refusal_watch = 1'b0;
      accepted += FIFO_WORDS;
      spi_read(REG_DROPPED, dropped);
      if (int'(dropped) - dropped_total != 2 * refused_labels.size())
        fail($sformatf("DROPPED rose from %0d to %0d in stall %0d, by %0d expected for %0d refused beats",
                       dropped_total, dropped, stall, 2 * refused_labels.size(), refused_labels.size()));
      if (int'(dropped) - dropped_total != 2 * (STALL_BEATS - FIFO_WORDS))
        fail($sformatf("DROPPED rose from %0d to %0d in stall %0d, by %0d expected for %0d beats at a full FIFO",
                       dropped_total, dropped, stall, 2 * (STALL_BEATS - FIFO_WORDS),
                       STALL_BEATS - FIFO_WORDS));
      dropped_total = int'(dropped);
      $display("[%0.1f ns] stall %0d: %0d beats offered, %0d refused, DROPPED %0d", $realtime, stall, STALL_BEATS,
               refused_labels.size(), dropped);
    end

    // The lost beats leave the frame short, so the next frame start is a frame error and then beat 0
    $display("[%0.1f ns] frame start after %0d taken beats", $realtime, accepted);
    expect_register(REG_FRAME_ERRORS, 16'h0000, "(before the next frame start)");
    send_beats(BEATS_PER_FRAME, 1'b1);
    send_beats(4, 1'b1);
    idle_cycles(4);
    expect_register(REG_FRAME_ERRORS, 16'h0001, "(frame start after a short frame, then a full frame)");
    expect_register(REG_DROPPED, 16'(2 * STALLS * (STALL_BEATS - FIFO_WORDS)), "(after the stalls and two frames)");
    spi_read(REG_STATUS, status);
    if (status !== 16'(1 << STATUS_SYNCED))
      fail($sformatf("STATUS %04h after the frames, only SYNCED expected", status));

    // Clear the counter
    spi_write(REG_DROPPED, 16'hFFFF);
    expect_register(REG_DROPPED, 16'h0000, "(cleared by a write)");
  endtask

  // Check that the drop counters' clock ran only for drops and clears
  // The gate in the output block opens for a drop or a clear of EVENT_DROPS0 or 1, so its edges can't exceed the
  // drops that the two registers count before the clears, plus the clears that the bench writes.
  task automatic check_drops_clock();
    logic [15:0] drops0;
    logic [15:0] drops1;
    longint unsigned allowed;
    spi_read(REG_EVENT_DROPS0, drops0);
    spi_read(REG_EVENT_DROPS1, drops1);
    spi_write(REG_EVENT_DROPS0, 16'hFFFF);
    spi_write(REG_EVENT_DROPS1, 16'hFFFF);
    expect_register(REG_EVENT_DROPS0, 16'h0000, "(cleared by a write)");
    expect_register(REG_EVENT_DROPS1, 16'h0000, "(cleared by a write)");
    allowed = longint'(drops0) + longint'(drops1) + 2;
    $display("[%0.1f ns] drop-counter clock: %0d edges for %0d drops and 2 clears", $realtime,
             pipit_drops_clock_pkg::edges, longint'(drops0) + longint'(drops1));
    if (pipit_drops_clock_pkg::gates != 1)
      fail($sformatf("found %0d drop-counter clock gates, 1 expected", pipit_drops_clock_pkg::gates));
    if (pipit_drops_clock_pkg::edges > allowed)
      fail($sformatf("drop-counter clock ran %0d edges, over the %0d drops and clears", pipit_drops_clock_pkg::edges,
                     allowed));
  endtask

  // Check that both lane gates passed the same edges since the last reset, through the sweep that follows it
  task automatic check_lane_clocks();
    $display("[%0.1f ns] lane clocks: %0d and %0d edges", $realtime, pipit_lane_clock_pkg::edges[0],
             pipit_lane_clock_pkg::edges[1]);
    foreach (pipit_lane_clock_pkg::gates[lane])
      if (pipit_lane_clock_pkg::gates[lane] != 1)
        fail($sformatf("found %0d clock gates of lane %0d, 1 expected", pipit_lane_clock_pkg::gates[lane], lane));
    if (pipit_lane_clock_pkg::edges[0] != pipit_lane_clock_pkg::edges[1])
      fail($sformatf("lane clocks differ: lane 0 ran %0d edges, lane 1 %0d", pipit_lane_clock_pkg::edges[0],
                     pipit_lane_clock_pkg::edges[1]));
  endtask

  // Capture the event bus one nanosecond before each rising edge of event_clk, as the board does
  bit event_watch = 1'b0;
  int event_beats = 0;
  logic [63:0] event_word = '0;
  logic [63:0] event_words [$];

  always @(negedge sensor_clk) begin
    #(LINK_HALF - 1.0);
    if (event_watch)
      capture_event_beat();
  end

  always @(negedge rst_n)
    event_beats = 0;

  function automatic void capture_event_beat();
    if ($isunknown({event_valid, event_first})) begin
      fail($sformatf("event_valid or event_first unknown (%b%b)", event_valid, event_first));
      return;
    end
    if (event_valid) begin
      if (event_first) begin
        event_beats = 1;
        event_word = {48'b0, event_data};
      end else if (event_beats >= 1 && event_beats < 4) begin
        event_beats++;
        event_word = {event_word[47:0], event_data};
      end else begin
        fail("event beat without event_first");
      end
      if (event_beats == 4)
        event_words.push_back(event_word);
    end else begin
      if (event_beats != 0 && event_beats < 4)
        fail($sformatf("event cut short after %0d beats", event_beats));
      event_beats = 0;
    end
  endfunction

  // Drive one beat with both halves holding the same sample
  task automatic drive_beat(int label, bit frame_start, int sample);
    @(link_rise);
    #2.0;
    sensor_valid = 1'b1;
    sensor_frame = frame_start;
    sensor_data = {12'(sample), 12'(sample)};
    bus_label = label;
  endtask

  task automatic drive_frame(int frame, int beats, int sample, bit ramp);
    for (int beat = 0; beat < beats; beat++)
      drive_beat(frame * LABEL_FRAME + beat, beat == 0, ramp ? sample + beat : sample);
  endtask

  // Send the paced frame that closes every open pulse, then let the bus drain
  task automatic closing_frame(int frame, int beats);
    $display("[%0.1f ns] closing frame of %0d beats of %0d, one every %0d sensor_clk cycles", $realtime, beats,
             CLOSING_SAMPLE, CLOSING_PACE);
    idle_cycles(40);
    for (int beat = 0; beat < beats; beat++) begin
      drive_beat(frame * LABEL_FRAME + beat, beat == 0, CLOSING_SAMPLE);
      idle_cycles(CLOSING_PACE - 1);
    end
    idle_cycles(400);
  endtask

  task automatic soft_reset();
    spi_write(REG_CONTROL, 16'h0001);
    wait_ready(1000);
  endtask

  task automatic read_counters(output logic [15:0] dropped, output logic [15:0] frame_errors);
    spi_read(REG_DROPPED, dropped);
    spi_read(REG_FRAME_ERRORS, frame_errors);
  endtask

  // Set the thresholds that open a pulse on the ramp and close it on the closing sample
  task automatic configure_frame_rules(output int first_width);
    logic [15:0] widths;
    spi_write(REG_THRESH_HIGH, 16'd60);
    spi_write(REG_THRESH_LOW, 16'd20);
    spi_write(REG_MERGE_WINDOW, 16'd1);
    expect_register(REG_THRESH_HIGH, 16'd60, "(written)");
    expect_register(REG_THRESH_LOW, 16'd20, "(written)");
    expect_register(REG_MERGE_WINDOW, 16'd1, "(written)");
    spi_read(REG_WIDTHS, widths);
    first_width = (widths[2:0] == 3'd3) ? 2 : 1;
    $display("[%0.1f ns] THRESH_HIGH 60, THRESH_LOW 20, MERGE_WINDOW 1, %0d template widths", $realtime,
             widths[2:0]);
  endtask

  function automatic string describe_label(int label);
    return $sformatf("frame %0d beat %0d", label / LABEL_FRAME, label % LABEL_FRAME);
  endfunction

  function automatic string describe_refusals();
    string text;
    if (refused_labels.size() == 0)
      return "none";
    text = $sformatf("%s at %0.1f ns", describe_label(refused_labels[0]), refused_times[0]);
    for (int index = 1; index < refused_labels.size(); index++)
      text = {text, $sformatf(", %s at %0.1f ns", describe_label(refused_labels[index]), refused_times[index])};
    return text;
  endfunction

  // Expected area of each well, or no event
  bit expect_event [WELLS];
  int expect_area [WELLS];

  // Mark the wells that a ramp frame fills, leaving out the beats refused at the FIFO
  function automatic int expect_ramp(int frame, int beats);
    int refused;
    refused = 0;
    foreach (expect_event[well])
      expect_event[well] = 1'b0;
    for (int beat = 0; beat < beats; beat++) begin
      if (frame * LABEL_FRAME + beat inside {refused_labels}) begin
        refused++;
        continue;
      end
      for (int parity = 0; parity < 2; parity++) begin
        expect_event[2 * beat + parity] = 1'b1;
        expect_area[2 * beat + parity] = CLOSING_SAMPLE + RAMP_BASE + beat;
      end
    end
    return refused;
  endfunction

  // Compare every well with its expected event
  // A ramp sample opens the pulse over a zero history, so every width scores alike and the shortest is chosen, and
  // the closing sample ends it at once with the count 2 and the moment of the closing sample.
  task automatic check_wells(int first_width);
    int seen [WELLS];
    logic [63:0] first_word [WELLS];
    int missing;
    int unexpected;
    int repeated;
    int wrong_area;
    int wrong_fields;
    int wrong;
    int expected;
    int well;
    string problem;
    missing = 0;
    unexpected = 0;
    repeated = 0;
    wrong_area = 0;
    wrong_fields = 0;
    expected = 0;
    foreach (seen[index])
      seen[index] = 0;
    foreach (event_words[index]) begin
      well = int'(event_words[index][63:53]);
      if (seen[well] == 0)
        first_word[well] = event_words[index];
      seen[well]++;
    end
    for (int index = 0; index < WELLS; index++) begin
      problem = "";
      if (expect_event[index])
        expected++;
      if (expect_event[index] && seen[index] == 0) begin
        missing++;
        problem = $sformatf("no event, area %0d expected", expect_area[index]);
      end else if (!expect_event[index] && seen[index] != 0) begin
        unexpected++;
        problem = $sformatf("no event expected, got %s", describe(first_word[index]));
      end else if (seen[index] > 1) begin
        repeated++;
        problem = $sformatf("%0d events, the first %s", seen[index], describe(first_word[index]));
      end else if (expect_event[index] && ($signed(first_word[index][40:23]) != expect_area[index])) begin
        wrong_area++;
        problem = $sformatf("area %0d expected (beat %0d), got %s (the sample of beat %0d)", expect_area[index],
                            index / 2, describe(first_word[index]),
                            $signed(first_word[index][40:23]) - CLOSING_SAMPLE - RAMP_BASE);
      end else if (expect_event[index] && (first_word[index][52:50] != 3'(first_width) ||
                                           first_word[index][49:44] != 6'd2 || first_word[index][43:41] != 3'b000 ||
                                           $signed(first_word[index][22:0]) != CLOSING_SAMPLE)) begin
        wrong_fields++;
        problem = $sformatf("width %0d, count 2, no flags and moment %0d expected, got %s", first_width,
                            CLOSING_SAMPLE, describe(first_word[index]));
      end
      if (problem != "" && missing + unexpected + repeated + wrong_area + wrong_fields <= 5)
        fail($sformatf("well %0d: %s", index, problem));
    end
    wrong = missing + unexpected + repeated + wrong_area + wrong_fields;
    $display("[%0.1f ns] %0d events captured, %0d wells expected to close, %0d wells wrong", $realtime,
             event_words.size(), expected, wrong);
    if (wrong != 0)
      fail({$sformatf("%0d of %0d wells wrong: %0d without their event, %0d with an unexpected event, ", wrong,
                      WELLS, missing, unexpected),
            $sformatf("%0d with more than one, %0d with the wrong area, %0d with other fields wrong", repeated,
                      wrong_area, wrong_fields)});
  endtask

  task automatic expect_no_event_drops();
    expect_register(REG_EVENT_DROPS0, 16'h0000, "(paced closing frame)");
    expect_register(REG_EVENT_DROPS1, 16'h0000, "(paced closing frame)");
  endtask

  // Refused beat after a frame error, with the beats behind it in their own wells
  // The lengths of the first frame are tried in turn until exactly one beat of the next frame meets a full FIFO
  // while the unit waits for the lanes, since whether one does depends on the clocks' phase.
  task automatic run_refused_beat_wells();
    int first_width;
    int lead;
    int found_lead;
    logic [15:0] dropped;
    logic [15:0] frame_errors;
    configure_frame_rules(first_width);
    found_lead = -1;
    for (lead = 59; lead <= 139; lead++) begin
      if (lead != 59)
        soft_reset();
      refused_labels.delete();
      refused_times.delete();
      event_words.delete();
      event_watch = 1'b1;
      refusal_watch = 1'b1;

      // Send the first frame, then at once a frame start that is a frame error, and the ramp
      idle_cycles(4);
      drive_frame(1, lead + 1, 0, 1'b0);
      drive_frame(2, SHIFTED_BEATS, RAMP_BASE, 1'b1);
      idle_cycles(20);
      refusal_watch = 1'b0;
      read_counters(dropped, frame_errors);
      $display("[%0.1f ns] first frame of 1 + %0d beats: refused %s, DROPPED %0d, FRAME_ERRORS %0d", $realtime,
               lead, describe_refusals(), dropped, frame_errors);
      if (refused_labels.size() == 1 && refused_labels[0] / LABEL_FRAME == 2 &&
          refused_labels[0] % LABEL_FRAME != 0) begin
        found_lead = lead;
        break;
      end
    end
    if (found_lead < 0) begin
      fail("no first-frame length from 59 to 139 beats gave exactly one refused beat after the frame error");
      return;
    end
    $display("[%0.1f ns] precondition met: first frame of 1 + %0d beats, %s refused", $realtime, found_lead,
             describe_label(refused_labels[0]));
    if (dropped !== 16'd2 || frame_errors !== 16'd1)
      fail($sformatf("DROPPED %0d and FRAME_ERRORS %0d after one refused beat, 2 and 1 expected", dropped,
                     frame_errors));

    // Close every pulse and check each well's area
    closing_frame(3, SHIFTED_BEATS);
    void'(expect_ramp(2, SHIFTED_BEATS));
    check_wells(first_width);
    expect_register(REG_DROPPED, 16'd2, "(one refused beat, then a paced frame)");
    expect_register(REG_FRAME_ERRORS, 16'd2, "(the frame error and the closing frame's start)");
    expect_no_event_drops();
  endtask

  // Frame start refused at a full FIFO while the unit waits for the lanes after a frame error
  // Each try starts the frames after a longer idle lead-in, which moves clk_core's phase against the frames by
  // 1.3 ns a sensor_clk cycle, and the middle frame takes 15 or 16 beats, until the third frame start is refused.
  task automatic run_refused_frame_start();
    int first_width;
    int found_middle;
    int middle;
    int lead_in;
    int refused;
    bit clean;
    logic [15:0] dropped;
    logic [15:0] frame_errors;
    configure_frame_rules(first_width);
    found_middle = -1;
    for (int attempt = 0; attempt < 2 * PHASE_STEPS; attempt++) begin
      middle = 15 + attempt % 2;
      lead_in = 4 + attempt / 2;
      if (attempt != 0)
        soft_reset();
      refused_labels.delete();
      refused_times.delete();
      event_words.delete();
      event_watch = 1'b1;
      refusal_watch = 1'b1;

      // Send a frame, a short frame that starts with a frame error, and the ramp frame whose start meets the FIFO full
      idle_cycles(lead_in);
      drive_frame(1, 100, 0, 1'b0);
      drive_frame(2, middle + 1, 0, 1'b0);
      drive_frame(3, RESTARTED_BEATS, RAMP_BASE, 1'b1);
      idle_cycles(20);
      refusal_watch = 1'b0;
      read_counters(dropped, frame_errors);
      $display("[%0.1f ns] lead-in %0d, middle frame of 1 + %0d beats: refused %s, DROPPED %0d, FRAME_ERRORS %0d",
               $realtime, lead_in, middle, describe_refusals(), dropped, frame_errors);
      clean = 1'b1;
      foreach (refused_labels[position])
        if (refused_labels[position] / LABEL_FRAME != 3)
          clean = 1'b0;
      if (clean && (3 * LABEL_FRAME inside {refused_labels})) begin
        found_middle = middle;
        break;
      end
    end
    if (found_middle < 0) begin
      fail($sformatf("no try of %0d gave a refused third frame start with no earlier beat refused", 2 * PHASE_STEPS));
      return;
    end
    $display("[%0.1f ns] precondition met: middle frame of 1 + %0d beats, the third frame start refused", $realtime,
             found_middle);
    if (frame_errors !== 16'd2)
      fail($sformatf("FRAME_ERRORS %0d after two frame errors, the second refused at a full FIFO", frame_errors));
    if (int'(dropped) != 2 * refused_labels.size())
      fail($sformatf("DROPPED %0d for %0d refused beats", dropped, refused_labels.size()));

    // Close every pulse and check each well's area
    closing_frame(4, RESTARTED_BEATS);
    refused = expect_ramp(3, RESTARTED_BEATS);
    check_wells(first_width);
    expect_register(REG_DROPPED, 16'(2 * refused), "(refused beats, then a paced frame)");
    expect_register(REG_FRAME_ERRORS, 16'd3, "(two frame errors and the closing frame's start)");
    expect_no_event_drops();
  endtask

  // Give a label's place among the refused beats, or their number if it is not there
  function automatic int refused_position(int label);
    foreach (refused_labels[index])
      if (refused_labels[index] == label)
        return index;
    return refused_labels.size();
  endfunction

  // Frame starts refused in one run at a full FIFO while clk_core stands still
  // With the core clock stopped the FIFO takes FIFO_WORDS beats and refuses the rest, so one run holds the end of the
  // running frame, every frame start with the beats behind it, and beats 0 to REFUSED_LAST of the last frame. Where
  // the core clock's restart ends the run varies with the clocks' phase, so the probe gives the refused beats.
  task automatic check_refused_starts(int starts, int first_width);
    int last_frame;
    int first_run;
    int runs;
    int last_start;
    int refused;
    bit complete;
    logic [15:0] dropped_before;
    logic [15:0] errors_before;
    logic [15:0] dropped;
    logic [15:0] frame_errors;
    last_frame = starts + 1;
    read_counters(dropped_before, errors_before);
    refused_labels.delete();
    refused_times.delete();
    event_words.delete();
    event_watch = 1'b1;
    refusal_watch = 1'b1;

    // Start the running frame and let the FIFO empty, then stop the core clock low
    $display("[%0.1f ns] %0d frame starts in one refused run: DROPPED %0d, FRAME_ERRORS %0d", $realtime, starts,
             dropped_before, errors_before);
    idle_cycles(4);
    drive_frame(1, RUNNING_BEATS, 0, 1'b0);
    idle_cycles(12);
    @(negedge clk_core);
    core_running = 1'b0;

    // Fill the FIFO with the running frame, then offer more of it and the short frames
    for (int beat = RUNNING_BEATS; beat < RUNNING_BEATS + FIFO_WORDS + REFUSED_LEAD; beat++)
      drive_beat(LABEL_FRAME + beat, 1'b0, 0);
    for (int frame = 2; frame < last_frame; frame++)
      drive_frame(frame, 1 + GAP_BEATS, 0, 1'b0);

    // Restart the core clock after beat REFUSED_LAST of the last frame, and send the rest of it without a pause
    for (int beat = 0; beat < STOPPED_FRAME_BEATS; beat++) begin
      drive_beat(last_frame * LABEL_FRAME + beat, beat == 0, RAMP_BASE + beat);
      if (beat == REFUSED_LAST)
        core_running = 1'b1;
    end
    idle_cycles(20);
    refusal_watch = 1'b0;
    read_counters(dropped, frame_errors);

    // Split the refused beats into runs of consecutive sensor_clk cycles
    runs = (refused_labels.size() != 0);
    first_run = refused_labels.size();
    for (int index = 1; index < refused_labels.size(); index++)
      if (refused_times[index] - refused_times[index - 1] > 2.0 * LINK_HALF + 0.5) begin
        if (runs == 1)
          first_run = index;
        runs++;
      end
    $display("[%0.1f ns] refused %s in %0d runs, DROPPED %0d, FRAME_ERRORS %0d", $realtime, describe_refusals(), runs,
             dropped, frame_errors);

    // Require the first run to open in the running frame and to hold each frame start and the last frame's head
    complete = (runs >= 1) && (refused_labels[0] / LABEL_FRAME == 1) && (first_run <= LOST_COUNT_MAX);
    last_start = -1;
    for (int frame = 2; frame <= last_frame; frame++)
      for (int beat = 0; beat <= ((frame == last_frame) ? REFUSED_LAST : 0); beat++)
        if (refused_position(frame * LABEL_FRAME + beat) >= first_run)
          complete = 1'b0;
    if (!complete) begin
      fail($sformatf("the probe did not see %0d frame starts and beats 1 to %0d of frame %0d in one refused run",
                     starts, REFUSED_LAST, last_frame));
      return;
    end
    last_start = refused_position(last_frame * LABEL_FRAME);
    $display("[%0.1f ns] precondition met: %0d frame starts in a run of %0d refused beats, %0d before the last start",
             $realtime, starts, first_run, last_start);

    // Check the counters, in which each refused frame start is a frame error after the short running frame
    if (int'(frame_errors) - int'(errors_before) != starts)
      fail($sformatf("FRAME_ERRORS rose from %0d to %0d, by %0d expected for the refused frame starts", errors_before,
                     frame_errors, starts));
    if (int'(dropped) - int'(dropped_before) != 2 * refused_labels.size())
      fail($sformatf("DROPPED rose from %0d to %0d, by %0d expected for %0d refused beats", dropped_before, dropped,
                     2 * refused_labels.size(), refused_labels.size()));

    // Close every pulse and check each well's area
    closing_frame(last_frame + 1, STOPPED_FRAME_BEATS);
    refused = expect_ramp(last_frame, STOPPED_FRAME_BEATS);
    $display("[%0.1f ns] %0d beats of frame %0d refused, their wells silent", $realtime, refused, last_frame);
    check_wells(first_width);
    expect_register(REG_DROPPED, 16'(int'(dropped_before) + 2 * refused_labels.size()),
                    "(refused beats, then a paced frame)");
    expect_register(REG_FRAME_ERRORS, 16'(int'(errors_before) + starts + 1),
                    "(refused frame starts and the closing frame's start)");
    expect_no_event_drops();
  endtask

  // Two and then three frame starts in one refused run, after a soft reset between them
  task automatic run_refused_frame_starts();
    int first_width;
    configure_frame_rules(first_width);
    for (int starts = 2; starts <= 3; starts++) begin
      if (starts != 2)
        soft_reset();
      check_refused_starts(starts, first_width);
    end
  endtask

  // rst_n pulse inside the March C- test, then a complete BIST
  task automatic run_reset_during_bist();
    logic [15:0] status;
    realtime write_end;
    realtime reset_at;
    realtime low_ns;
    longint unsigned bist_edges;

    // Leave a register away from its reset value, so that the reset shows in it
    spi_write(REG_THRESH_HIGH, 16'h0123);
    expect_register(REG_THRESH_HIGH, 16'h0123, "(written)");

    // Start BIST and pick a point in the march
    spi_write(REG_CONTROL, 16'h0002);
    write_end = $realtime;
    reset_at = write_end + real'($urandom_range(2000, 46000));
    low_ns = real'($urandom_range(100000, 200000)) / 1000.0;
    $display("[%0.1f ns] BIST started, rst_n low at %0.1f ns for %0.3f ns", $realtime, reset_at, low_ns);
    spi_read(REG_STATUS, status);
    if (status !== 16'h0001)
      fail($sformatf("STATUS %04h during BIST, only BUSY expected", status));

    // Check at the macros' pins and at the BIST clock that the march runs
    #(reset_at - BIST_WINDOW_CYCLES * core_period - $realtime);
    bist_edges = pipit_bist_probe_pkg::bist_edges;
    #(reset_at - $realtime);
    bist_edges = pipit_bist_probe_pkg::bist_edges - bist_edges;
    $display("[%0.1f ns] %0d of %0d macros with A_BIST_EN, %0d in a BIST access, %0d BIST clock edges in %0d cycles",
             $realtime, pipit_bist_probe_pkg::macros_selected, MACROS, pipit_bist_probe_pkg::macros_accessed,
             bist_edges, BIST_WINDOW_CYCLES);
    if (pipit_bist_probe_pkg::macros_selected != MACROS || pipit_bist_probe_pkg::macros_accessed != MACROS ||
        bist_edges < BIST_WINDOW_CYCLES - 1) begin
      fail("rst_n falls outside the march");
      return;
    end
    $display("[%0.1f ns] precondition met: march at BIST address %0d", $realtime, pipit_bist_probe_pkg::last_address);

    // Pulse rst_n
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    cs_rise_time = $realtime;
    $display("[%0.1f ns] rst_n released", $realtime);

    // Check that the chip comes up as after any rst_n
    spi_read(REG_STATUS, status);
    if (status !== 16'h0001)
      fail($sformatf("STATUS %04h right after rst_n, BUSY for the clear sweep expected", status));
    wait_ready(1000);
    expect_register(REG_STATUS, 16'h0000, "(after rst_n and the sweep)");
    expect_register(REG_ID, ID_VALUE, "(after rst_n)");
    expect_register(REG_THRESH_HIGH, 16'h0100, "(reset value after rst_n)");
    expect_register(REG_BIST_FAIL_MAP, 16'h0000, "(after rst_n)");
    $display("[%0.1f ns] chip ready after rst_n", $realtime);

    // Run a complete BIST
    spi_write(REG_CONTROL, 16'h0002);
    spi_read(REG_STATUS, status);
    if (!status[STATUS_BUSY])
      fail($sformatf("STATUS %04h after BIST_START, BUSY expected", status));
    wait_ready(7000);
    expect_register(REG_STATUS, 16'(1 << STATUS_BIST_DONE), "(BIST_DONE and no BIST_FAIL after a complete BIST)");
    expect_register(REG_BIST_FAIL_MAP, 16'h0000, "(after a complete BIST)");
    $display("[%0.1f ns] complete BIST ended", $realtime);

    // Take a frame start after the BIST
    idle_cycles(4);
    drive_frame(1, 64, 0, 1'b0);
    idle_cycles(20);
    expect_register(REG_STATUS, 16'(1 << STATUS_BIST_DONE | 1 << STATUS_SYNCED), "(frame start after BIST)");
    expect_register(REG_DROPPED, 16'h0000, "(frame after BIST)");
    expect_register(REG_FRAME_ERRORS, 16'h0000, "(frame after BIST)");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("[%0.1f ns] run %s, seed %0d", $realtime, test_name, seed);
    start_chip();
    check_probes();
    pipit_drops_clock_pkg::armed = 1'b1;
    case (test_name)
      "fifo_overflow": run_fifo_overflow();
      "refused_beat_wells": run_refused_beat_wells();
      "refused_frame_start": run_refused_frame_start();
      "refused_frame_starts": run_refused_frame_starts();
      "reset_during_bist": run_reset_during_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_drops_clock();
    check_lane_clocks();
    finish_run();
  end

endmodule
