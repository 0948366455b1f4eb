// Pipit-PDET top-level testbench
`timescale 1ns / 1ps

module pipit_tb;
  import pipit_tb_pkg::*;

  localparam int PROGRAM_LIMIT = 65536;
  localparam int EXPECT_LIMIT = 16384;
  localparam real LINK_HALF = 5.0;
  localparam real SPI_HALF = 20.0;
  localparam real CS_HIGH_MIN = 100.0;
  localparam real RESET_LOW_MIN = 100.0;
  localparam real WATCHDOG_NS = 3.0e6;
  localparam int BIST_MIN_CYCLES = 5632 + 512;
  localparam int BIST_BUSY_STOPPED = 6177 + 64 - 5;
  localparam int BIST_DONE_STOPPED = 5722;

  // Core edges from an SPI edge to the register file: a write lands at the fourth, and a read samples after the
  // third, or after the second while a soft reset or BIST holds the register clock on
  localparam int WRITE_EDGE = 4;
  localparam int READ_EDGE_IDLE = 3;
  localparam int READ_EDGE_SEQUENCE = 2;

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

  pipit_chip dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .sensor_clk   (sensor_clk),
    .sensor_valid (sensor_valid),
    .sensor_frame (sensor_frame),
    .sensor_data  (sensor_data),
    .event_clk    (event_clk),
    .event_valid  (event_valid),
    .event_first  (event_first),
    .event_data   (event_data),
    .event_hold   (event_hold),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en)
  );

  // Run settings
  string test_name = "detect";
  int unsigned seed = 1;
  real core_period = 8.696;
  int num_widths = 0;
  int errors = 0;

  // Register patterns and the SPI edges at which rst_n is asserted
  logic [15:0] pattern_list [2] = '{16'hA5C3, 16'h5A3C};
  int reset_edges [6] = '{3, 12, 20, 24, 10, 16};

  // Shadow of the register file as the bench wrote it
  logic [15:0] shadow [128];

  // Case files
  logic [31:0] program_words [PROGRAM_LIMIT];
  logic [63:0] expected_words [EXPECT_LIMIT];
  int program_length = 0;
  int check_mode = MODE_EXACT;
  int expected_count = 0;

  // Event bus as the board captured it
  logic [63:0] bus_events [$];
  realtime bus_times [$];
  logic [63:0] assembling = '0;
  int beats_seen = 0;
  realtime last_beat_time = 0.0;
  realtime last_link_rise = -1.0;
  bit monitor_on = 1'b0;
  bit fourth_beat_launched = 1'b0;
  bit hold_run = 1'b0;
  int hold_run_beats = 0;
  int hold_worst_beats = 0;
  bit idle_window = 1'b0;
  int idle_beats = 0;
  bit alternation_on = 1'b0;
  int alternation_count = 0;
  int alternation_faults = 0;
  int last_lane = -1;
  int burst_left = 0;
  int burst_checks = 0;

  // Workload window
  bit window_armed = 1'b0;
  bit window_open = 1'b0;
  realtime window_start = 0.0;
  realtime window_end = 0.0;
  longint offered_samples = 0;
  int dropped_before = -1;
  int dropped_after = -1;

  // Sensor and SPI control
  bit sensor_running = 1'b1;
  bit spi_busy = 1'b0;
  realtime cs_rise_time = -1000.0;
  int forks_open = 0;
  bit hold_random = 1'b0;
  realtime control_write_time = 0.0;
  realtime reset_release_time = 0.0;
  int reset_count = 0;
  real reset_low_ns = RESET_LOW_MIN;
  bit reset_access = 1'b1;
  bit filler_on = 1'b0;
  bit filler_done = 1'b1;
  event link_rise;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR %0.1f ns [%s]: %s", $realtime, test_name, message);
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #($urandom_range(0, 8000) / 1000.0);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // Sensor clock; the board's capture point is one nanosecond before each rise
  initial begin
    #($urandom_range(0, 9000) / 1000.0);
    forever begin
      #(LINK_HALF - 1.0);
      if (sensor_running && !sensor_clk)
        capture_bus();
      #1.0;
      if (sensor_clk) begin
        sensor_clk = 1'b0;
      end else if (sensor_running) begin
        last_link_rise = $realtime;
        sensor_clk = 1'b1;
        ->link_rise;
      end
    end
  end

  // Capture one beat as the board does and check the bus protocol
  function automatic void capture_bus();
    logic [63:0] word;
    if (!monitor_on)
      return;
    if ($isunknown({event_valid, event_first}) && rst_n === 1'b1)
      fail($sformatf("event_valid or event_first unknown (%b%b)", event_valid, event_first));

    if (event_valid === 1'b1) begin
      last_beat_time = $realtime;
      if (idle_window)
        idle_beats++;
      if (hold_run) begin
        hold_run_beats++;
        if (hold_run_beats > hold_worst_beats)
          hold_worst_beats = hold_run_beats;
      end
      if (event_first === 1'b1) begin
        if (beats_seen != 0 && beats_seen < 4)
          fail($sformatf("event_first after %0d beats of the previous event", beats_seen));
        beats_seen = 1;
        assembling = {48'b0, event_data};
      end else begin
        if (beats_seen == 0 || beats_seen >= 4)
          fail("event beat without event_first");
        else begin
          beats_seen++;
          assembling = {assembling[47:0], event_data};
        end
      end
      if (beats_seen == 3)
        fourth_beat_launched = 1'b1;
      if (beats_seen == 4) begin
        word = assembling;
        deliver(word);
      end
    end else begin
      if (event_first === 1'b1)
        fail("event_first without event_valid");
      if (beats_seen != 0 && beats_seen < 4)
        fail($sformatf("event cut short after %0d beats without a reset", beats_seen));
      beats_seen = 0;
    end

    // Track the hold bound from the first edge at which the hold is high
    if (event_hold) begin
      if (!hold_run) begin
        hold_run = 1'b1;
        hold_run_beats = 0;
      end
    end else begin
      hold_run = 1'b0;
    end
  endfunction

  function automatic void deliver(logic [63:0] word);
    int lane;
    lane = event_lane(word);
    bus_events.push_back(word);
    bus_times.push_back($realtime);
    if (alternation_on) begin
      alternation_count++;
      if (alternation_count > 8 && lane == last_lane) begin
        alternation_faults++;
        if (alternation_faults <= 5)
          fail($sformatf("lane %0d granted twice in a row while both lanes overflow: %s", lane, describe(word)));
      end
    end
    // After a hold, the four events already in the link FIFO leave first
    if (burst_left > 0) begin
      burst_left--;
      if (burst_left < 7 && lane == last_lane)
        fail($sformatf("lane %0d granted twice in a row after a hold while both queues are full: %s",
                       lane, describe(word)));
      if (burst_left == 0)
        burst_checks++;
    end
    last_lane = lane;
  endfunction

  // The forwarded clock follows sensor_clk with the same polarity
  always @(sensor_clk) begin
    #0.5;
    if (monitor_on && event_clk !== sensor_clk)
      fail($sformatf("event_clk is %b while sensor_clk is %b", event_clk, sensor_clk));
  end

  // Data changes only at a rising edge of event_clk; valid and first also at a reset
  always @(event_data) begin
    if (monitor_on && $realtime != last_link_rise)
      fail($sformatf("event_data changed to %h between event_clk edges", event_data));
  end

  always @(event_valid or event_first) begin
    if (monitor_on && $realtime != last_link_rise && rst_n !== 1'b0)
      fail($sformatf("event_valid/event_first changed to %b%b between event_clk edges", event_valid, event_first));
  end

  // The board discards an event that rst_n cuts short
  always @(negedge rst_n) begin
    beats_seen = 0;
    fourth_beat_launched = 1'b0;
  end

  // MISO is released whenever the chip is not selected
  always @(negedge clk_core) begin
    if ($realtime > 1.0 && spi_cs_n === 1'b1 && $realtime - cs_rise_time > 1.0 && spi_miso !== 1'bz)
      fail($sformatf("spi_miso drives %b while spi_cs_n is high", spi_miso));
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // Sensor bus
  task automatic link_cycle(bit valid, bit frame_start, logic [23:0] data);
    @(link_rise);
    #2.0;
    sensor_valid = valid;
    sensor_frame = frame_start;
    sensor_data = data;
    if (valid && window_armed) begin
      window_armed = 1'b0;
      window_open = 1'b1;
      window_start = last_link_rise;
    end
    if (valid && window_open)
      offered_samples += 2;
  endtask

  task automatic park_sensor();
    if (sensor_running)
      link_cycle(1'b0, 1'b0, 24'($urandom));
    else
      sensor_valid = 1'b0;
  endtask

  // SPI master, mode 0
  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] write_data, input int edges,
                              output logic [15:0] read_data, input int reset_at_edge = 0);
    logic [15:0] data;
    bit reading;
    data = 'x;
    reading = command[7];
    while ($realtime - cs_rise_time < CS_HIGH_MIN)
      #1.0;
    spi_cs_n = 1'b0;
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      if (edge_index <= 8)
        spi_mosi = command[8 - edge_index];
      else if (!reading && edge_index <= 24)
        spi_mosi = write_data[24 - edge_index];
      else
        spi_mosi = 1'($urandom);
      #(SPI_HALF - 1.0);
      if (edge_index <= 16) begin
        if (spi_miso !== 1'b0 && rst_n === 1'b1 && reset_at_edge == 0)
          fail($sformatf("spi_miso is %b before edge %0d, expected 0", spi_miso, edge_index));
      end else if (edge_index <= 32) begin
        data[32 - edge_index] = spi_miso;
      end
      #1.0;
      spi_sclk = 1'b1;
      if (edge_index == reset_at_edge)
        -> transfer_reset;
      if (edge_index == 24 && command[7:0] == {1'b0, REG_CONTROL})
        control_write_time = $realtime;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    spi_cs_n = 1'b1;
    cs_rise_time = $realtime;
    read_data = data;
  endtask

  task automatic spi_take();
    while (spi_busy)
      #1.0;
    spi_busy = 1'b1;
  endtask

  task automatic spi_write(logic [6:0] address, logic [15:0] data);
    logic [15:0] unused;
    spi_take();
    spi_transfer({1'b0, address}, data, 24, unused);
    spi_busy = 1'b0;
    shadow[address] = (shadow[address] & ~writable_mask(address, num_widths)) |
                      (data & writable_mask(address, num_widths));
  endtask

  task automatic spi_read(logic [6:0] address, output logic [15:0] data);
    spi_take();
    spi_transfer({1'b1, address}, 16'h0, 32, data);
    spi_busy = 1'b0;
    if ($isunknown(data))
      fail($sformatf("read of register %02h returned %h", address, data));
  endtask

  task automatic expect_register(logic [6:0] address, logic [15:0] expected, string what = "");
    logic [15:0] seen;
    spi_read(address, seen);
    if (seen !== expected)
      fail($sformatf("register %02h %s: expected %04h, read %04h", address, what, expected, seen));
  endtask

  // STATUS.BUSY in the first access after a soft reset or BIST start
  task automatic expect_busy(string what, int resets_before);
    logic [15:0] status;
    spi_read(REG_STATUS, status);
    if (reset_count == resets_before && !status[STATUS_BUSY])
      fail($sformatf("STATUS %04h in the first access after %s, BUSY expected", status, what));
  endtask

  task automatic reset_shadow();
    for (int address = 0; address < 128; address++)
      shadow[address] = reset_value(7'(address), num_widths);
  endtask

  // Chip reset, asserted at once and held for low_ns
  int first_cycle_writes = 0;
  bit bist_pending = 1'b0;
  event transfer_reset;

  // Reset requested from inside an SPI transfer
  initial forever begin
    @(transfer_reset);
    pulse_reset(RESET_LOW_MIN, 1'b0);
  end

  task automatic pulse_reset(real low_ns, bit access_after);
    logic [15:0] seen;
    rst_n = 1'b0;
    reset_count++;
    reset_shadow();
    #(low_ns);
    rst_n = 1'b1;
    reset_release_time = $realtime;
    if (access_after) begin
      #(SPI_HALF);
      if (spi_busy) begin
        $display("[%0.1f ns] SPI busy when rst_n rose, first-cycle write not tried", $realtime);
        spi_take();
      end else begin
        // A write in the first SPI cycle after release may come before the slave is armed, so it is ignored or taken whole
        spi_take();
        cs_rise_time = -1000.0;
        spi_transfer({1'b0, REG_THRESH_HIGH}, 16'h1234, 24, seen);
        spi_transfer({1'b1, REG_THRESH_HIGH}, 16'h0, 32, seen);
        if (seen !== 16'h0100 && seen !== 16'h1234)
          fail($sformatf("THRESH_HIGH %h after a write in the first SPI cycle after rst_n, 0100 or 1234 expected", seen));
        $display("[%0.1f ns] write in the first SPI cycle after rst_n %s", $realtime, seen == 16'h1234 ? "taken" : "ignored");
        if (seen == 16'h1234)
          shadow[REG_THRESH_HIGH] = 16'h1234;
        first_cycle_writes++;
      end
      spi_transfer({1'b1, REG_ID}, 16'h0, 32, seen);
      if (seen !== ID_VALUE)
        fail($sformatf("ID read %h after spi_cs_n was high for %0.0f ns after rst_n", seen, CS_HIGH_MIN));
      spi_busy = 1'b0;
    end
  endtask

  // Poll STATUS until BUSY clears, within bound_cycles core cycles of the last
  // CONTROL write or rst_n release; frame-less beats keep the sensor bus busy
  task automatic wait_ready(int bound_cycles, bit fill_beats);
    logic [15:0] status;
    realtime reference;
    while (forks_open > 0)
      #10.0;
    reference = (control_write_time > reset_release_time) ? control_write_time : reset_release_time;
    filler_on = fill_beats && sensor_running;
    filler_done = !filler_on;
    if (filler_on)
      fork
        begin
          while (filler_on)
            link_cycle(1'b1, 1'b0, 24'($urandom));
          filler_done = 1'b1;
        end
      join_none
    forever begin
      spi_read(REG_STATUS, status);
      if (!status[STATUS_BUSY]) begin
        if (bist_pending && $realtime - control_write_time < BIST_MIN_CYCLES * core_period)
          fail($sformatf("BIST and sweep ended %0.0f ns after the write, shorter than %0d core cycles",
                         $realtime - control_write_time, BIST_MIN_CYCLES));
        bist_pending = 1'b0;
        break;
      end
      if ($realtime - reference > bound_cycles * core_period + 2000.0) begin
        fail($sformatf("STATUS.BUSY still set %0.0f ns after the CONTROL write or rst_n (bound %0d core cycles)",
                       $realtime - reference, bound_cycles));
        break;
      end
    end
    filler_on = 1'b0;
    while (!filler_done)
      #1.0;
    park_sensor();
  endtask

  // Event hold, changed away from the capture edge
  task automatic set_hold(bit level);
    if (sensor_running)
      @(negedge sensor_clk);
    #($urandom_range(1000, 4000) / 1000.0);
    event_hold = level;
  endtask

  initial begin
    forever begin
      wait (hold_random);
      repeat ($urandom_range(3, 60))
        @(posedge sensor_clk);
      if (hold_random)
        set_hold(!event_hold);
    end
  end

  // Load the case that matches the chip's template count
  task automatic load_case(string name);
    string stem;
    stem = $sformatf("tests/cases/%s_w%0d", name, num_widths);
    program_words[0] = 'x;
    $readmemh({stem, ".prog"}, program_words);
    $readmemh({stem, ".events"}, expected_words);
    if ($isunknown(program_words[0]) || $isunknown(expected_words[0])) begin
      fail($sformatf("cannot read %s.prog or %s.events", stem, stem));
      finish_run();
    end
    program_length = int'(program_words[0]);
    check_mode = int'(program_words[2]);
    expected_count = int'(expected_words[0]);
    if (int'(program_words[1]) != num_widths)
      fail($sformatf("%s is for %0d widths, the chip has %0d", stem, program_words[1], num_widths));
    $display("[%0.1f ns] case %s: %0d program words, %0d expected events, %s check", $realtime, stem,
             program_length, expected_count, check_mode == MODE_EXACT ? "exact" : "subsequence");
  endtask

  task automatic run_program();
    logic [31:0] word;
    logic [3:0] op;
    logic [15:0] seen;
    for (int index = 0; index < program_length; index++) begin
      word = program_words[3 + index];
      op = word[31:28];
      case (op)
        OP_BEAT: link_cycle(word[25], word[24], word[23:0]);
        OP_IDLE: repeat (word[23:0]) link_cycle(1'b0, 1'($urandom), 24'($urandom));
        OP_ZEROS: repeat (word[23:0]) link_cycle(1'b1, 1'b0, 24'h000000);
        OP_PATTERN: begin
          for (int beat = 0; beat < BEATS_PER_FRAME; beat++)
            link_cycle(1'b1, beat == 0, pattern_beat(int'(word[1]), int'(word[0]), beat));
        end
        OP_RESET: begin
          #(real'(word[23:16]) / 2.0);
          $display("[%0.1f ns] rst_n asserted for %0d ns", $realtime, word[15:0]);
          reset_low_ns = real'(word[15:0]);
          reset_access = !word[24];
          fork
            pulse_reset(reset_low_ns, reset_access);
          join_none
        end
        OP_SOFT_RESET: begin
          $display("[%0.1f ns] soft reset", $realtime);
          forks_open++;
          fork
            begin
              int resets_before;
              resets_before = reset_count;
              spi_write(REG_CONTROL, 16'h0001);
              expect_busy("soft reset", resets_before);
              if (reset_count == resets_before)
                expect_register(REG_THRESH_HIGH, shadow[REG_THRESH_HIGH], "(kept by soft reset)");
              forks_open--;
            end
          join_none
        end
        OP_BIST: begin
          $display("[%0.1f ns] BIST start", $realtime);
          forks_open++;
          fork
            begin
              int resets_before;
              resets_before = reset_count;
              spi_write(REG_CONTROL, 16'h0002);
              bist_pending = 1'b1;
              expect_busy("BIST start", resets_before);
              forks_open--;
            end
          join_none
        end
        OP_WAIT_READY: begin
          wait_ready(int'(word[23:0]), 1'b1);
          $display("[%0.1f ns] chip ready", $realtime);
        end
        OP_SENSOR_CLOCK: begin
          if (word[0]) begin
            sensor_running = 1'b1;
            $display("[%0.1f ns] sensor clock resumed", $realtime);
          end else begin
            park_sensor();
            @(negedge sensor_clk);
            sensor_running = 1'b0;
            $display("[%0.1f ns] sensor clock stopped", $realtime);
          end
        end
        OP_WRITE: begin
          park_sensor();
          spi_write(word[22:16], word[15:0]);
        end
        OP_HOLD: begin
          hold_random = word[1];
          if (!word[1])
            set_hold(word[0]);
        end
        OP_EXPECT: begin
          park_sensor();
          while (forks_open > 0)
            #10.0;
          expect_register(word[22:16], word[15:0]);
        end
        OP_MARK: mark(int'(word[3:0]));
        OP_END: break;
        default: fail($sformatf("unknown program word %h", word));
      endcase
    end
    park_sensor();
    hold_random = 1'b0;
    set_hold(1'b0);
  endtask

  task automatic mark(int marker);
    case (marker)
      MARK_DROPPED_BEFORE: begin
        forks_open++;
        fork
          begin
            logic [15:0] value;
            spi_read(REG_DROPPED, value);
            dropped_before = int'(value);
            forks_open--;
          end
        join_none
      end
      MARK_WINDOW_START: window_armed = 1'b1;
      MARK_WINDOW_END: begin
        window_open = 1'b0;
        window_end = last_link_rise + 2.0 * LINK_HALF;
        forks_open++;
        fork
          begin
            logic [15:0] value;
            spi_read(REG_DROPPED, value);
            dropped_after = int'(value);
            forks_open--;
          end
        join_none
      end
      MARK_IDLE_START: begin
        idle_window = 1'b1;
        idle_beats = 0;
        $display("FIGURE idle_start_ns %0.1f", $realtime);
      end
      MARK_IDLE_END: begin
        idle_window = 1'b0;
        $display("FIGURE idle_end_ns %0.1f", $realtime);
        if (idle_beats != 0)
          fail($sformatf("%0d event beats while the sensor was paused", idle_beats));
      end
      MARK_ALTERNATION_START: begin
        alternation_on = 1'b1;
        alternation_count = 0;
      end
      MARK_ALTERNATION_END: alternation_on = 1'b0;
      MARK_HOLD_BURST: burst_left = 12;
      default: fail($sformatf("unknown marker %0d", marker));
    endcase
  endtask

  // Wait until the bus has been quiet for three microseconds
  task automatic drain_bus();
    realtime started;
    started = $realtime;
    while ($realtime - last_beat_time < 3000.0 || forks_open > 0) begin
      #100.0;
      if ($realtime - started > 400000.0) begin
        fail("event bus did not drain");
        break;
      end
    end
  endtask

  task automatic compare_exact();
    int expected_index;
    int seen_index;
    int faults;
    expected_index = 0;
    seen_index = 0;
    faults = 0;
    while (expected_index < expected_count || seen_index < bus_events.size()) begin
      if (expected_index < expected_count && seen_index < bus_events.size() &&
          expected_words[1 + expected_index] == bus_events[seen_index]) begin
        expected_index++;
        seen_index++;
      end else begin
        faults++;
        if (expected_index >= expected_count)
          fail($sformatf("bus event %0d at %0.1f ns is extra: %s", seen_index, bus_times[seen_index],
                         describe(bus_events[seen_index])));
        else if (seen_index >= bus_events.size())
          fail($sformatf("expected event %0d never came: %s", expected_index,
                         describe(expected_words[1 + expected_index])));
        else
          fail($sformatf("bus event %0d at %0.1f ns: expected %s, seen %s", seen_index, bus_times[seen_index],
                         describe(expected_words[1 + expected_index]), describe(bus_events[seen_index])));
        expected_index++;
        seen_index++;
        if (faults >= 10)
          break;
      end
    end
    $display("[%0.1f ns] %0d events on the bus, %0d expected", $realtime, bus_events.size(), expected_count);
    expect_register(REG_EVENT_DROPS0, 16'h0000, "(no drops expected)");
    expect_register(REG_EVENT_DROPS1, 16'h0000, "(no drops expected)");
  endtask

  task automatic compare_subsequence();
    int matched [2];
    int offered [2];
    int expected_index [2];
    int faults;
    logic [15:0] drops;
    faults = 0;
    for (int lane = 0; lane < 2; lane++) begin
      matched[lane] = 0;
      offered[lane] = 0;
      expected_index[lane] = 1;
    end
    for (int index = 1; index <= expected_count; index++)
      offered[event_lane(expected_words[index])]++;
    foreach (bus_events[seen_index]) begin
      int lane;
      bit found;
      lane = event_lane(bus_events[seen_index]);
      found = 1'b0;
      while (expected_index[lane] <= expected_count) begin
        logic [63:0] candidate;
        candidate = expected_words[expected_index[lane]];
        expected_index[lane]++;
        if (event_lane(candidate) == lane && candidate == bus_events[seen_index]) begin
          found = 1'b1;
          break;
        end
      end
      if (found)
        matched[lane]++;
      else begin
        faults++;
        if (faults <= 10)
          fail($sformatf("bus event %0d at %0.1f ns is not in lane %0d's model stream after the previous one: %s",
                         seen_index, bus_times[seen_index], lane, describe(bus_events[seen_index])));
        expected_index[lane] = 1;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      spi_read(lane == 0 ? REG_EVENT_DROPS0 : REG_EVENT_DROPS1, drops);
      $display("[%0.1f ns] lane %0d: model %0d events, bus %0d, EVENT_DROPS%0d %0d", $realtime, lane,
               offered[lane], matched[lane], lane, drops);
      if (int'(drops) != offered[lane] - matched[lane])
        fail($sformatf("lane %0d lost %0d events but EVENT_DROPS%0d reads %0d", lane,
                       offered[lane] - matched[lane], lane, drops));
      if (matched[lane] == 0)
        fail($sformatf("lane %0d delivered no event", lane));
      spi_write(lane == 0 ? REG_EVENT_DROPS0 : REG_EVENT_DROPS1, 16'h1234);
      expect_register(lane == 0 ? REG_EVENT_DROPS0 : REG_EVENT_DROPS1, 16'h0000, "(cleared by a write)");
    end
  endtask

  task automatic check_events();
    drain_bus();
    if (check_mode == MODE_EXACT)
      compare_exact();
    else
      compare_subsequence();
    if (hold_worst_beats > 6)
      fail($sformatf("%0d event beats followed event_hold, at most 6 allowed", hold_worst_beats));
  endtask

  // BIST against a macro with a stuck data bit, named by +sram_fault and +bist_fault_index
  task automatic run_bist_fault();
    int fault_index;
    logic [15:0] status;
    logic [15:0] fail_map;
    if (!$value$plusargs("bist_fault_index=%d", fault_index))
      fail("bist_fault needs +bist_fault_index");
    $display("[%0.1f ns] BIST start with macro %0d faulty", $realtime, fault_index);
    spi_write(REG_CONTROL, 16'h0002);
    bist_pending = 1'b1;
    wait_ready(7000, 1'b0);
    spi_read(REG_STATUS, status);
    if (!status[STATUS_BIST_DONE] || !status[STATUS_BIST_FAIL])
      fail($sformatf("STATUS %04h after BIST of a faulty macro, BIST_DONE and BIST_FAIL expected", status));
    spi_read(REG_BIST_FAIL_MAP, fail_map);
    if (fail_map !== 16'(1 << fault_index))
      fail($sformatf("BIST_FAIL_MAP %04h, %04h expected", fail_map, 16'(1 << fault_index)));

  endtask

  // Start a transfer so that its rising edge edge_number comes at edge_time
  task automatic spi_transfer_at(input logic [7:0] command, input logic [15:0] write_data, input int edges,
                                 output logic [15:0] read_data, input int edge_number, input realtime edge_time);
    realtime start;
    start = edge_time - real'(edge_number - 1) * 2.0 * SPI_HALF - SPI_HALF;
    if (start < $realtime || start - cs_rise_time < CS_HIGH_MIN)
      fail($sformatf("transfer for edge %0d at %0.3f ns cannot start in time", edge_number, edge_time));
    else
      #(start - $realtime);
    spi_transfer(command, write_data, edges, read_data);
  endtask

  // Check BUSY to the cycle after a BIST start with sensor_clk stopped
  // A stopped link never reports the serializer idle, so the drain runs to its bound of 64 core cycles instead
  // of the 5 that an idle running link takes, and BUSY lasts 6,177 + 59 core cycles. Each STATUS read is placed
  // by the access latencies, so a register file that takes an access a cycle early or late misses the edge.
  task automatic bist_busy_edge();
    logic [15:0] unused;
    logic [15:0] status;
    realtime write_edge;
    int offset;
    int done_offset;
    for (int step = 0; step < 2; step++) begin
      offset = BIST_BUSY_STOPPED + WRITE_EDGE - READ_EDGE_IDLE - 1 + step;
      $display("[%0.1f ns] BIST with sensor_clk stopped, STATUS read %0d core cycles after the write", $realtime,
               offset);

      // Place the write's last edge a quarter period after a core clock edge
      @(posedge clk_core);
      write_edge = $realtime + 150.0 * core_period + core_period / 4.0;
      spi_take();
      spi_transfer_at({1'b0, REG_CONTROL}, 16'h0002, 24, unused, 24, write_edge);
      bist_pending = 1'b1;

      // Read BIST_DONE in the cycle before it is set and in the cycle it is set
      done_offset = BIST_DONE_STOPPED + WRITE_EDGE - READ_EDGE_SEQUENCE - 1 + step;
      spi_transfer_at({1'b1, REG_STATUS}, 16'h0, 32, status, 8,
                      control_write_time + real'(done_offset) * core_period);
      if (status !== {14'd0, step == 1, 1'b1})
        fail($sformatf("STATUS %04h %0d core cycles after a BIST start, BUSY 1 and BIST_DONE %0d expected", status,
                       done_offset, step == 1));

      spi_transfer_at({1'b1, REG_STATUS}, 16'h0, 32, status, 8, control_write_time + real'(offset) * core_period);
      spi_busy = 1'b0;
      if (status[STATUS_BUSY] !== (step == 0))
        fail($sformatf("STATUS %04h %0d core cycles after a BIST start, BUSY %0d expected", status, offset,
                       step == 0));
      wait_ready(7000, 1'b0);
      expect_register(REG_STATUS, 16'h0002, "(after BIST)");
    end
  endtask

  // Restart sensor_clk after a BIST with frame starts on its second and third rising edges
  // The first two edges release the link side's two-stage reset synchronizer, so the frame start on the second
  // edge still falls in reset and is discarded, and the one on the third is beat 0 without a frame error.
  task automatic link_restart();
    logic [15:0] status;
    $display("[%0.1f ns] sensor_clk restarted with frame starts on its second and third edges", $realtime);
    sensor_running = 1'b1;
    link_cycle(1'b1, 1'b1, 24'h000000);
    link_cycle(1'b1, 1'b1, 24'h000000);
    repeat (40)
      link_cycle(1'b1, 1'b0, 24'h000000);
    park_sensor();
    expect_register(REG_FRAME_ERRORS, 16'h0000, "(frame start in the link side's reset)");
    expect_register(REG_DROPPED, 16'h0000, "(beats after the restart)");
    spi_read(REG_STATUS, status);
    if (!status[STATUS_SYNCED])
      fail($sformatf("STATUS %04h after a frame start on the third edge, SYNCED expected", status));
  endtask

  // Time the BIST guards and the link reset release with sensor_clk stopped
  task automatic stopped_link_timing();
    park_sensor();
    @(negedge sensor_clk);
    sensor_running = 1'b0;
    $display("[%0.1f ns] sensor clock stopped", $realtime);
    bist_busy_edge();
    link_restart();
  endtask

  bit serial_watch = 1'b0;
  int serial_beats = 0;
  int serial_late = 0;

  always @(event_valid or event_data) begin
    if (serial_watch && clk_core !== 1'b1)
      serial_late++;
  end

  always @(posedge clk_core) begin
    if (serial_watch && event_valid === 1'b1)
      serial_beats++;
  end

  // Events queued under a hold leave on clk_core in test mode, since the link registers then run on it
  task automatic test_mode_serializer();
    $display("[%0.1f ns] events queued under a hold, then sent in test mode", $realtime);
    set_hold(1'b1);
    for (int frame = 0; frame < 8; frame++)
      for (int beat = 0; beat < BEATS_PER_FRAME; beat++)
        link_cycle(1'b1, beat == 0, pattern_beat(frame & 1, 0, beat));
    park_sensor();
    monitor_on = 1'b0;
    repeat (20)
      @(posedge clk_core);
    test_mode = 1'b1;
    event_hold = 1'b0;
    serial_beats = 0;
    serial_late = 0;
    serial_watch = 1'b1;
    repeat (400)
      @(posedge clk_core);
    serial_watch = 1'b0;
    test_mode = 1'b0;
    if (serial_beats == 0)
      fail("no event beat appeared in test mode to check");
    if (serial_late != 0)
      fail($sformatf("event outputs changed %0d times while clk_core was low in test mode", serial_late));
    $display("[%0.1f ns] %0d event beats in test mode", $realtime, serial_beats);
  endtask

  task automatic start_chip();
    logic [15:0] widths;

    // Judge the design's assertions only once every reset has acted, since a random start is no state of the chip
    $assertoff(0, dut);
    #1.0;
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;

    // Reset twice more, the first time with chip select low across the assertion
    // A flip-flop clears on the level of its reset, but two-state simulation starts every net at 0 or 1 and clears
    // it only on a falling edge, which a reset that starts low never makes. Each release lets one more derived
    // reset rise (core, then block, then link), so that the next assertion gives it its edge, and the SPI shift
    // reset falls with rst_n while chip select is low. A transfer that overlaps rst_n is ignored whole.
    for (int pulse = 0; pulse < 2; pulse++) begin
      #(200.0 - 1.0);
      if (pulse == 0)
        spi_cs_n = 1'b0;
      #1.0;
      rst_n = 1'b0;
      #(RESET_LOW_MIN / 2.0);
      if (pulse == 0) begin
        spi_cs_n = 1'b1;
        cs_rise_time = $realtime;
      end
      #(RESET_LOW_MIN / 2.0);
      rst_n = 1'b1;
    end
    reset_release_time = $realtime;
    $asserton(0, dut);

    // Count chip select as risen at the release, so that the first STATUS read waits the 100 ns after rst_n
    // that a transfer needs to be taken; an ignored read returns 0 and would end the wait at once
    cs_rise_time = $realtime;
    monitor_on = 1'b1;
    num_widths = 4;
    wait_ready(1000, 1'b0);
    spi_read(REG_WIDTHS, widths);
    num_widths = int'(widths[2:0]);
    if (num_widths < 3 || num_widths > 6) begin
      fail($sformatf("WIDTHS reads %0d, outside 3 to 6", widths));
      finish_run();
    end
    reset_shadow();
    $display("[%0.1f ns] chip ready, %0d template widths, core period %0.3f ns", $realtime, num_widths, core_period);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Runs driven by a case file
  task automatic run_case(string name);
    load_case(name);
    run_program();
    check_events();
  endtask

  // Only the sustained run prints the throughput figure, so that sign-off takes it from there and not from the
  // power-virus run that its power check names
  task automatic report_workload(string name);
    real window_us;
    real accepted;
    window_us = (window_end - window_start) / 1000.0;
    if (dropped_before < 0 || dropped_after < 0 || window_us <= 0.0) begin
      fail("workload window or DROPPED reads missing");
      return;
    end
    accepted = real'(offered_samples) - real'(dropped_after - dropped_before);
    $display("FIGURE %s_start_ns %0.1f", name, window_start);
    $display("FIGURE %s_end_ns %0.1f", name, window_end);
    $display("[%0.1f ns] window %0.2f us, offered %0d samples, dropped %0d, %0.2f Msps", $realtime, window_us,
             offered_samples, dropped_after - dropped_before, accepted / window_us);
    if (name == "sustained") begin
      $display("FIGURE throughput_msps %0.2f", accepted / window_us);
    end else begin
      if (dropped_after != dropped_before)
        fail($sformatf("%0d samples dropped under the power-virus load", dropped_after - dropped_before));
      if (alternation_count < 100)
        fail($sformatf("only %0d events in the alternation window", alternation_count));
    end
  endtask

  // Register map
  task automatic run_registers();
    logic [15:0] seen;
    logic [15:0] pattern;

    // Check every address at reset
    $display("[%0.1f ns] reset values of all 128 addresses", $realtime);
    for (int address = 0; address < 128; address++)
      expect_register(7'(address), reset_value(7'(address), num_widths), "(reset value)");

    // Write every address with two patterns
    foreach (pattern_list[step]) begin
      pattern = pattern_list[step];
      $display("[%0.1f ns] write %04h to every address but CONTROL and the counters", $realtime, pattern);
      for (int address = 0; address < 128; address++) begin
        if (address == REG_CONTROL || (address >= REG_DROPPED && address <= REG_EVENT_DROPS1))
          continue;
        spi_write(7'(address), pattern ^ 16'(address));
      end
      for (int address = 0; address < 128; address++) begin
        if (address == REG_CONTROL || (address >= REG_DROPPED && address <= REG_EVENT_DROPS1))
          continue;
        expect_register(7'(address), shadow[address], "(after write)");
      end
    end

    // CONTROL reads 0 after each write
    spi_write(REG_CONTROL, 16'h0000);
    expect_register(REG_CONTROL, 16'h0000, "(CONTROL reads 0)");
    spi_write(REG_CONTROL, 16'hFFFC);
    expect_register(REG_CONTROL, 16'h0000, "(CONTROL reads 0)");
    expect_register(REG_STATUS, 16'h0000, "(no reset from CONTROL bits 15:2)");

    // Count frame errors and dropped samples, then clear them by writing
    $display("[%0.1f ns] counters: frame errors and dropped samples", $realtime);
    link_cycle(1'b1, 1'b1, 24'h000000);
    repeat (4)
      link_cycle(1'b1, 1'b0, 24'h000000);
    link_cycle(1'b1, 1'b1, 24'h000000);
    park_sensor();
    repeat (40)
      link_cycle(1'b0, 1'b0, 24'h0);
    repeat (1023)
      link_cycle(1'b1, 1'b0, 24'h000000);
    repeat (3)
      link_cycle(1'b1, 1'b0, 24'h000000);
    park_sensor();
    expect_register(REG_FRAME_ERRORS, 16'h0001, "(one early frame-start)");
    expect_register(REG_DROPPED, 16'h0006, "(three beats past the frame)");
    expect_register(REG_STATUS, 16'h0008, "(SYNCED)");
    spi_write(REG_FRAME_ERRORS, 16'h0000);
    spi_write(REG_DROPPED, 16'hFFFF);
    expect_register(REG_FRAME_ERRORS, 16'h0000, "(cleared by a write)");
    expect_register(REG_DROPPED, 16'h0000, "(cleared by a write)");

    // Soft reset keeps the register file
    spi_write(REG_THRESH_HIGH, 16'h2345);
    spi_write(REG_CONTROL, 16'h0001);
    spi_read(REG_STATUS, seen);
    if (!seen[STATUS_BUSY])
      fail($sformatf("STATUS %04h right after a soft reset, BUSY expected", seen));
    wait_ready(64 + 16 + 512 + 64, 1'b0);
    expect_register(REG_THRESH_HIGH, 16'h2345, "(kept by soft reset)");
    expect_register(REG_STATUS, 16'h0000, "(not synced after soft reset)");
  endtask

  // SPI protocol
  task automatic run_spi();
    logic [15:0] seen;
    logic [15:0] value;
    logic [6:0] address;

    // Raise chip select half a period after edge 24, at varying phases to the core clock
    $display("[%0.1f ns] 24 writes with chip select raised 20 ns after the last edge", $realtime);
    for (int step = 0; step < 24; step++) begin
      address = (step % 3 == 0) ? REG_THRESH_HIGH : (step % 3 == 1) ? REG_THRESH_LOW : REG_GAIN;
      value = 16'($urandom);
      cs_rise_time = $realtime - CS_HIGH_MIN + $urandom_range(0, 9000) / 1000.0;
      spi_write(address, value);
      expect_register(address, shadow[address], "(write then read)");
    end

    // Extra edges are ignored
    $display("[%0.1f ns] transfers with extra edges", $realtime);
    spi_take();
    spi_transfer({1'b0, REG_THRESH_LOW}, 16'h0BEE, 31, seen);
    spi_busy = 1'b0;
    shadow[REG_THRESH_LOW] = 16'h0BEE;
    spi_take();
    spi_transfer({1'b1, REG_THRESH_LOW}, 16'h0, 40, seen);
    spi_busy = 1'b0;
    if (seen !== 16'h0BEE)
      fail($sformatf("read with extra edges gave %h, expected 0BEE", seen));

    // A transfer cut by chip select does nothing
    $display("[%0.1f ns] writes cut short by chip select", $realtime);
    for (int edges = 8; edges < 24; edges += 5) begin
      spi_take();
      spi_transfer({1'b0, REG_THRESH_LOW}, 16'h7777, edges, seen);
      spi_busy = 1'b0;
      expect_register(REG_THRESH_LOW, 16'h0BEE, $sformatf("(write cut after %0d edges)", edges));
    end

    // rst_n in the middle of a write and in a read's turnaround
    $display("[%0.1f ns] rst_n during transfers", $realtime);
    foreach (reset_edges[step]) begin
      spi_write(REG_MERGE_WINDOW, 16'h0009);
      spi_take();
      if (step % 2 == 0)
        spi_transfer({1'b0, REG_THRESH_HIGH}, 16'h4321, 24, seen, reset_edges[step]);
      else
        spi_transfer({1'b1, REG_THRESH_HIGH}, 16'h0, 32, seen, reset_edges[step]);
      spi_busy = 1'b0;
      #(RESET_LOW_MIN + 50.0);
      reset_shadow();
      expect_register(REG_THRESH_HIGH, 16'h0100, $sformatf("(rst_n at edge %0d)", reset_edges[step]));
      expect_register(REG_MERGE_WINDOW, 16'h0002, "(reset by rst_n)");
      #(5000.0);
      expect_register(REG_THRESH_HIGH, 16'h0100, "(no late write after rst_n)");
    end
  endtask

  // rst_n in each cycle around the register file taking an SPI write
  task automatic sweep_write_reset();
    logic [15:0] unused;
    $display("[%0.1f ns] rst_n at each core cycle after a write's last edge", $realtime);
    for (int step = 0; step < 8; step++) begin
      spi_take();
      fork
        spi_transfer({1'b0, REG_THRESH_LOW}, 16'h1357, 24, unused);
        begin
          wait (spi_cs_n == 1'b0);
          #(SPI_HALF + 23.0 * 2.0 * SPI_HALF + step * core_period / 2.0);
          pulse_reset(RESET_LOW_MIN, 1'b0);
        end
      join
      spi_busy = 1'b0;
      #(core_period * 8.0);
      expect_register(REG_THRESH_LOW, 16'h0080, $sformatf("(rst_n %0d half cycles after edge 24)", step));
      wait_ready(1000, 1'b0);
    end
  endtask

  // Two frames whose second one closes an event on every eighth beat of each lane
  task automatic event_burst(bit soft_reset_inside);
    spi_write(REG_MERGE_WINDOW, 16'h0001);
    spi_write(REG_THRESH_HIGH, 16'd400);
    spi_write(REG_THRESH_LOW, 16'd250);
    for (int gain = 0; gain < num_widths; gain++)
      spi_write(REG_GAIN + 7'(gain), 16'h0010);
    spi_write(REG_GAIN, 16'h0080);
    for (int frame = 0; frame < 2; frame++)
      for (int beat = 0; beat < BEATS_PER_FRAME; beat++) begin
        if (soft_reset_inside && frame == 1 && beat == 300)
          fork
            spi_write(REG_CONTROL, 16'h0001);
          join_none
        link_cycle(1'b1, beat == 0, beat % 8 != 0 ? 24'd0 : frame == 0 ? {12'd450, 12'd450} : {-12'sd100, -12'sd100});
      end
    park_sensor();
  endtask

  // Soft reset while events stream out; no event may be cut
  task automatic soft_reset_in_events();
    int events_before;
    $display("[%0.1f ns] soft reset while the event bus is busy", $realtime);
    events_before = bus_events.size();
    event_burst(1'b1);
    wait_ready(64 + 16 + 512 + 64, 1'b0);
    if (bus_events.size() == events_before)
      fail("no events before the soft reset");
    expect_register(REG_STATUS, 16'h0000, "(after soft reset)");
  endtask

  // rst_n while the fourth beat of an event is on the bus
  task automatic reset_in_fourth_beat();
    logic [15:0] held_data;
    $display("[%0.1f ns] rst_n during the fourth beat of an event", $realtime);
    event_burst(1'b0);
    fourth_beat_launched = 1'b0;
    wait (fourth_beat_launched);
    @(posedge sensor_clk);
    #3.0;
    held_data = event_data;
    $display("[%0.1f ns] rst_n asserted during the fourth beat (%h) of an event", $realtime, held_data);
    rst_n = 1'b0;
    reset_count++;
    reset_shadow();
    #(LINK_HALF + 1.0);
    if (event_data !== held_data)
      fail($sformatf("event_data changed from %h to %h after rst_n and before the next edge", held_data, event_data));
    if (event_valid !== 1'b0 || event_first !== 1'b0)
      fail("event_valid or event_first still set during rst_n");
    #(RESET_LOW_MIN);
    rst_n = 1'b1;
    reset_release_time = $realtime;
    if (beats_seen != 0)
      fail("partial event not discarded");
    wait_ready(1000, 1'b0);
    expect_register(REG_ID, ID_VALUE, "(after rst_n)");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("[%0.1f ns] run %s, seed %0d", $realtime, test_name, seed);
    start_chip();
    case (test_name)
      "registers": run_registers();
      "spi": run_spi();
      "registers_spi": begin
        run_registers();
        run_spi();
      end
      "workload": begin
        run_case("workload");
        report_workload("workload");
      end
      "sustained": begin
        run_case("sustained");
        report_workload("sustained");
      end
      "hold_overflow": begin
        run_case("hold_overflow");
        if (burst_checks == 0)
          fail("no burst after a hold was checked");
        test_mode_serializer();
      end
      "resets": begin
        run_case("resets");
        if (first_cycle_writes == 0)
          fail("no rst_n release left the SPI free for a write in its first cycle");
        sweep_write_reset();
        soft_reset_in_events();
        reset_in_fourth_beat();
      end
      "bist_fault": run_bist_fault();
      "sensor_stop": begin
        run_case("sensor_stop");
        stopped_link_timing();
      end
      "detect", "merge_split", "frames", "idle", "bist": run_case(test_name);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
