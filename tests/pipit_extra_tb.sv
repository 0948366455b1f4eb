// Pipit-PDET input overflow bench
`timescale 1ns / 1ps

module pipit_extra_tb;
  import pipit_tb_pkg::*;

  localparam real LINK_HALF = 5.0;
  localparam real SPI_HALF = 20.0;
  localparam real CS_HIGH_MIN = 100.0;
  localparam real RESET_LOW_MIN = 100.0;
  localparam real WATCHDOG_NS = 1.0e6;

  // Input FIFO words, and beats offered in each stall of clk_core
  localparam int FIFO_WORDS = 16;
  localparam int STALL_BEATS = 40;
  localparam int STALLS = 16;
  localparam int LEAD_BEATS = 64;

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

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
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
      @(negedge clk_core);
      core_running = 1'b0;

      // Offer more beats than the FIFO holds
      send_beats(STALL_BEATS, 1'b0);
      idle_cycles(4);

      // Restart the core clock and read what was dropped
      core_running = 1'b1;
      idle_cycles(20);
      accepted += FIFO_WORDS;
      spi_read(REG_DROPPED, dropped);
      if (int'(dropped) - dropped_total != 2 * (STALL_BEATS - FIFO_WORDS))
        fail($sformatf("DROPPED rose from %0d to %0d in stall %0d, by %0d expected for %0d beats at a full FIFO",
                       dropped_total, dropped, stall, 2 * (STALL_BEATS - FIFO_WORDS),
                       STALL_BEATS - FIFO_WORDS));
      dropped_total = int'(dropped);
      $display("[%0.1f ns] stall %0d: %0d beats offered, DROPPED %0d", $realtime, stall, STALL_BEATS, dropped);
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

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("[%0.1f ns] run %s, seed %0d", $realtime, test_name, seed);
    start_chip();
    pipit_drops_clock_pkg::armed = 1'b1;
    case (test_name)
      "fifo_overflow": run_fifo_overflow();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_drops_clock();
    check_lane_clocks();
    finish_run();
  end

endmodule
