// Pipit-PDET pad ring
module pipit_chip (
  input  wire clk_core,
  input  wire rst_n,
  input  wire sensor_clk,
  input  wire sensor_valid,
  input  wire sensor_frame,
  input  wire [23:0] sensor_data,
  output wire event_clk,
  output wire event_valid,
  output wire event_first,
  output wire [15:0] event_data,
  input  wire event_hold,
  input  wire spi_sclk,
  input  wire spi_cs_n,
  input  wire spi_mosi,
  output wire spi_miso,
  input  wire test_mode,
  input  wire test_scan_en
);

  logic        clk_core_core;
  logic        rst_n_core;
  logic        sensor_clk_core;
  logic        sensor_valid_core;
  logic        sensor_frame_core;
  logic [23:0] sensor_data_core;
  logic        event_clk_core;
  logic        event_valid_core;
  logic        event_first_core;
  logic [15:0] event_data_core;
  logic        event_hold_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        spi_miso_enable;
  logic        test_mode_core;

  // Scan enable goes to the scan chains, which are stitched after placement
  (* keep *) logic test_scan_en_core;

  // Core and test inputs
  sg13g2_IOPadIn u_pad_clk_core (
    .pad (clk_core),
    .p2c (clk_core_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_test_scan_en (
    .pad (test_scan_en),
    .p2c (test_scan_en_core)
  );

  // Sensor bus
  sg13g2_IOPadIn u_pad_sensor_clk (
    .pad (sensor_clk),
    .p2c (sensor_clk_core)
  );

  sg13g2_IOPadIn u_pad_sensor_valid (
    .pad (sensor_valid),
    .p2c (sensor_valid_core)
  );

  sg13g2_IOPadIn u_pad_sensor_frame (
    .pad (sensor_frame),
    .p2c (sensor_frame_core)
  );

  sg13g2_IOPadIn u_pad_sensor_data_0 (
    .pad (sensor_data[0]),
    .p2c (sensor_data_core[0])
  );

  sg13g2_IOPadIn u_pad_sensor_data_1 (
    .pad (sensor_data[1]),
    .p2c (sensor_data_core[1])
  );

  sg13g2_IOPadIn u_pad_sensor_data_2 (
    .pad (sensor_data[2]),
    .p2c (sensor_data_core[2])
  );

  sg13g2_IOPadIn u_pad_sensor_data_3 (
    .pad (sensor_data[3]),
    .p2c (sensor_data_core[3])
  );

  sg13g2_IOPadIn u_pad_sensor_data_4 (
    .pad (sensor_data[4]),
    .p2c (sensor_data_core[4])
  );

  sg13g2_IOPadIn u_pad_sensor_data_5 (
    .pad (sensor_data[5]),
    .p2c (sensor_data_core[5])
  );

  sg13g2_IOPadIn u_pad_sensor_data_6 (
    .pad (sensor_data[6]),
    .p2c (sensor_data_core[6])
  );

  sg13g2_IOPadIn u_pad_sensor_data_7 (
    .pad (sensor_data[7]),
    .p2c (sensor_data_core[7])
  );

  sg13g2_IOPadIn u_pad_sensor_data_8 (
    .pad (sensor_data[8]),
    .p2c (sensor_data_core[8])
  );

  sg13g2_IOPadIn u_pad_sensor_data_9 (
    .pad (sensor_data[9]),
    .p2c (sensor_data_core[9])
  );

  sg13g2_IOPadIn u_pad_sensor_data_10 (
    .pad (sensor_data[10]),
    .p2c (sensor_data_core[10])
  );

  sg13g2_IOPadIn u_pad_sensor_data_11 (
    .pad (sensor_data[11]),
    .p2c (sensor_data_core[11])
  );

  sg13g2_IOPadIn u_pad_sensor_data_12 (
    .pad (sensor_data[12]),
    .p2c (sensor_data_core[12])
  );

  sg13g2_IOPadIn u_pad_sensor_data_13 (
    .pad (sensor_data[13]),
    .p2c (sensor_data_core[13])
  );

  sg13g2_IOPadIn u_pad_sensor_data_14 (
    .pad (sensor_data[14]),
    .p2c (sensor_data_core[14])
  );

  sg13g2_IOPadIn u_pad_sensor_data_15 (
    .pad (sensor_data[15]),
    .p2c (sensor_data_core[15])
  );

  sg13g2_IOPadIn u_pad_sensor_data_16 (
    .pad (sensor_data[16]),
    .p2c (sensor_data_core[16])
  );

  sg13g2_IOPadIn u_pad_sensor_data_17 (
    .pad (sensor_data[17]),
    .p2c (sensor_data_core[17])
  );

  sg13g2_IOPadIn u_pad_sensor_data_18 (
    .pad (sensor_data[18]),
    .p2c (sensor_data_core[18])
  );

  sg13g2_IOPadIn u_pad_sensor_data_19 (
    .pad (sensor_data[19]),
    .p2c (sensor_data_core[19])
  );

  sg13g2_IOPadIn u_pad_sensor_data_20 (
    .pad (sensor_data[20]),
    .p2c (sensor_data_core[20])
  );

  sg13g2_IOPadIn u_pad_sensor_data_21 (
    .pad (sensor_data[21]),
    .p2c (sensor_data_core[21])
  );

  sg13g2_IOPadIn u_pad_sensor_data_22 (
    .pad (sensor_data[22]),
    .p2c (sensor_data_core[22])
  );

  sg13g2_IOPadIn u_pad_sensor_data_23 (
    .pad (sensor_data[23]),
    .p2c (sensor_data_core[23])
  );

  // Forward the link clock
  pipit_clock_buffer u_event_clk_buffer (
    .clk_in  (sensor_clk_core),
    .clk_out (event_clk_core)
  );

  // Event bus
  sg13g2_IOPadOut16mA u_pad_event_clk (
    .pad (event_clk),
    .c2p (event_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_event_valid (
    .pad (event_valid),
    .c2p (event_valid_core)
  );

  sg13g2_IOPadOut16mA u_pad_event_first (
    .pad (event_first),
    .c2p (event_first_core)
  );

  sg13g2_IOPadOut16mA u_pad_event_data_0 (
    .pad (event_data[0]),
    .c2p (event_data_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_event_data_1 (
    .pad (event_data[1]),
    .c2p (event_data_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_event_data_2 (
    .pad (event_data[2]),
    .c2p (event_data_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_event_data_3 (
    .pad (event_data[3]),
    .c2p (event_data_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_event_data_4 (
    .pad (event_data[4]),
    .c2p (event_data_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_event_data_5 (
    .pad (event_data[5]),
    .c2p (event_data_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_event_data_6 (
    .pad (event_data[6]),
    .c2p (event_data_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_event_data_7 (
    .pad (event_data[7]),
    .c2p (event_data_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_event_data_8 (
    .pad (event_data[8]),
    .c2p (event_data_core[8])
  );

  sg13g2_IOPadOut16mA u_pad_event_data_9 (
    .pad (event_data[9]),
    .c2p (event_data_core[9])
  );

  sg13g2_IOPadOut16mA u_pad_event_data_10 (
    .pad (event_data[10]),
    .c2p (event_data_core[10])
  );

  sg13g2_IOPadOut16mA u_pad_event_data_11 (
    .pad (event_data[11]),
    .c2p (event_data_core[11])
  );

  sg13g2_IOPadOut16mA u_pad_event_data_12 (
    .pad (event_data[12]),
    .c2p (event_data_core[12])
  );

  sg13g2_IOPadOut16mA u_pad_event_data_13 (
    .pad (event_data[13]),
    .c2p (event_data_core[13])
  );

  sg13g2_IOPadOut16mA u_pad_event_data_14 (
    .pad (event_data[14]),
    .c2p (event_data_core[14])
  );

  sg13g2_IOPadOut16mA u_pad_event_data_15 (
    .pad (event_data[15]),
    .c2p (event_data_core[15])
  );

  sg13g2_IOPadIn u_pad_event_hold (
    .pad (event_hold),
    .p2c (event_hold_core)
  );

  // SPI
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  // Drive MISO only while selected, since the board shares the line
  sg13g2_IOPadTriOut16mA u_pad_spi_miso (
    .pad    (spi_miso),
    .c2p    (spi_miso_core),
    .c2p_en (spi_miso_enable)
  );

  // Supplies
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_5 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

  pipit_core u_core (
    .clk_core        (clk_core_core),
    .rst_n           (rst_n_core),
    .test_mode       (test_mode_core),
    .sensor_clk      (sensor_clk_core),
    .sensor_valid    (sensor_valid_core),
    .sensor_frame    (sensor_frame_core),
    .sensor_data     (sensor_data_core),
    .event_hold      (event_hold_core),
    .event_valid     (event_valid_core),
    .event_first     (event_first_core),
    .event_data      (event_data_core),
    .spi_sclk        (spi_sclk_core),
    .spi_cs_n        (spi_cs_n_core),
    .spi_mosi        (spi_mosi_core),
    .spi_miso        (spi_miso_core),
    .spi_miso_enable (spi_miso_enable)
  );

endmodule
