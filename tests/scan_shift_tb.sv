// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int LENGTH_LIMIT = 4096;
  localparam real SHIFT_PERIOD = 40.0;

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
  logic        test_mode = 1'b1;
  logic        test_scan_en = 1'b1;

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

  int lengths [CHAINS];
  bit inverts [CHAINS];
  bit sent [CHAINS][];
  bit seen [CHAINS][];
  int shifts = 0;
  int seed = 1;
  int failures = 0;

  // Show 64 bits of a stream from a start cycle
  function automatic string bits(bit stream[], int start, bit flip);
    string text = "";
    for (int cycle = start; cycle < start + 64 && cycle < stream.size(); cycle++)
      text = {text, (stream[cycle] ^ flip) ? "1" : "0"};
    return text;
  endfunction

  initial begin
    int chains;
    string name;

    // Read the chain lengths that the tracer found
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("SCAN FAIL: +chains=%0d is missing or not %0d", chains, CHAINS);
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain]) || lengths[chain] < 1 || lengths[chain] > LENGTH_LIMIT) begin
        $display("SCAN FAIL: no usable +length%0d", chain);
        $finish;
      end
      value = 0;
      name = $sformatf("invert%0d=%%d", chain);
      void'($value$plusargs(name, value));
      inverts[chain] = value != 0;
      if (2 * lengths[chain] + 64 > shifts)
        shifts = 2 * lengths[chain] + 64;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[shifts];
      seen[chain] = new[shifts];
      for (int cycle = 0; cycle < shifts; cycle++)
        sent[chain][cycle] = 1'($urandom);
    end
    $display("scan: shifting %0d cycles through %0d chains at %0.1f ns", shifts, CHAINS, SHIFT_PERIOD);

    // Shift: sample the outputs and change the inputs in the low phase, capture on the rising edge
    #(SHIFT_PERIOD / 4.0);
    for (int cycle = 0; cycle < shifts; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = event_data[chain];
        sensor_data[chain] = sent[chain][cycle];
      end
      #(SHIFT_PERIOD / 4.0);
      clk_core = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk_core = 1'b0;
      #(SHIFT_PERIOD / 4.0);
      if (cycle % 256 == 255)
        $display("scan: %0d shifts done", cycle + 1);
    end

    // Compare each output with its input one chain length earlier
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int found;
      int first_wrong;
      wrong = 0;
      found = -1;
      first_wrong = -1;
      for (int cycle = lengths[chain]; cycle < shifts; cycle++)
        if (seen[chain][cycle] != (sent[chain][cycle - lengths[chain]] ^ inverts[chain])) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = cycle;
        end
      for (int delay = 1; delay < shifts - 32 && found < 0; delay++) begin
        bit agrees;
        agrees = 1'b1;
        for (int cycle = delay; cycle < shifts && agrees; cycle++)
          if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ inverts[chain]))
            agrees = 1'b0;
        if (agrees)
          found = delay;
      end
      if (wrong == 0)
        $display("scan: chain %0d pass, the pattern emerged after %0d shifts", chain, lengths[chain]);
      else begin
        failures++;
        $display("scan: chain %0d first wrong bit at shift %0d", chain, first_wrong);
        $display("scan: chain %0d expected %s", chain, bits(sent[chain], first_wrong - lengths[chain], inverts[chain]));
        $display("scan: chain %0d seen     %s", chain, bits(seen[chain], first_wrong, 1'b0));
        if (found > 0)
          $display("scan: chain %0d FAIL, %0d of %0d bits wrong; the pattern emerged after %0d shifts, not %0d",
                   chain, wrong, shifts - lengths[chain], found, lengths[chain]);
        else
          $display("scan: chain %0d FAIL, %0d of %0d bits wrong; the pattern did not emerge",
                   chain, wrong, shifts - lengths[chain]);
      end
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains", failures);
    $finish;
  end

endmodule
