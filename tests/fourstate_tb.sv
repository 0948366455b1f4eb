// Unknown control outputs after reset
`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CORE_HALF = 4.348;
  localparam real LINK_HALF = 5.0;
  localparam real SPI_HALF = 20.0;
  localparam real RESET_NS = 200.0;
  localparam real WATCH_NS = 8000.0;
  localparam logic [15:0] CHIP_ID = 16'h9D01;

  // Chip ports
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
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

  int unknowns = 0;
  int mismatches = 0;
  int samples = 0;
  bit released = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(LINK_HALF) sensor_clk = ~sensor_clk;

  function automatic void unknown(string name, logic value);
    unknowns++;
    if (unknowns <= 20)
      $display("fourstate: %0.1f ns %s is %b", $realtime, name, value);
  endfunction

  // Check the event outputs at every edge of either clock once reset has ended
  always @(clk_core or sensor_clk) begin
    if (released) begin
      #0.5;
      samples++;
      if ($isunknown(event_valid))
        unknown("event_valid", event_valid);
      if ($isunknown(event_first))
        unknown("event_first", event_first);
      if ($isunknown(event_clk))
        unknown("event_clk", event_clk);
      if (spi_cs_n === 1'b1 && spi_miso !== 1'bz)
        unknown("spi_miso while deselected", spi_miso);
    end
  end

  // Read one register, checking MISO at every edge while selected
  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    logic [7:0] command;
    command = {1'b1, address};
    spi_cs_n = 1'b0;
    for (int edge_number = 1; edge_number <= 32; edge_number++) begin
      spi_mosi = edge_number <= 8 ? command[8 - edge_number] : 1'b0;
      #(SPI_HALF);
      spi_sclk = 1'b1;
      if ($isunknown(spi_miso))
        unknown($sformatf("spi_miso at SPI edge %0d", edge_number), spi_miso);
      if (edge_number >= 17)
        value[32 - edge_number] = spi_miso;
      #(SPI_HALF);
      spi_sclk = 1'b0;
      if ($isunknown(spi_miso))
        unknown($sformatf("spi_miso after SPI edge %0d", edge_number), spi_miso);
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(5 * SPI_HALF);
  endtask

  initial begin
    logic [15:0] id;

    // Hold reset, then release it and watch the outputs
    $display("fourstate: reset low for %0.1f ns", RESET_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    released = 1'b1;
    $display("fourstate: reset released at %0.1f ns", $realtime);

    // Read the chip's identity once the clear sweep has run
    #(6000.0);
    spi_read(7'h00, id);
    $display("fourstate: ID reads %h", id);
    if (id !== CHIP_ID) begin
      mismatches++;
      $display("fourstate: ID should read %h", CHIP_ID);
    end
    #(WATCH_NS - 6000.0);

    $display("fourstate: %0d samples after reset, %0d unknown", samples, unknowns);
    if (unknowns == 0 && mismatches == 0 && samples > 1000)
      $display("FOURSTATE PASS");
    else
      $error("FOURSTATE FAIL");
    $finish;
  end

endmodule
