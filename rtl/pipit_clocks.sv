// Clocks and resets
module pipit_clocks (
  input  logic clk_core,
  input  logic clk_link,
  input  logic clk_spi,
  input  logic rst_n,
  input  logic test_mode,

  input  logic block_reset,
  input  logic lane0_request,
  input  logic lane1_request,
  input  logic regs_request,
  input  logic bist_request,
  input  logic serial_request,

  output logic clk_link_root,
  output logic clk_spi_root,
  output logic clk_lane0,
  output logic clk_lane1,
  output logic clk_regs,
  output logic clk_bist,
  output logic clk_serial,
  output logic serial_enable,
  output logic rst_core_n,
  output logic rst_block_core_n,
  output logic rst_block_link_n
);

  logic block_core_n;
  logic lane0_enable;
  logic lane1_enable;
  logic regs_enable;
  logic bist_enable;

  // Put link and SPI registers on the core clock in test mode
  pipit_clock_mux u_mux_link (
    .clk_function (clk_link),
    .clk_test     (clk_core),
    .select_test  (test_mode),
    .clk_out      (clk_link_root)
  );

  pipit_clock_mux u_mux_spi (
    .clk_function (clk_spi),
    .clk_test     (clk_core),
    .select_test  (test_mode),
    .clk_out      (clk_spi_root)
  );

  // Synchronize the chip reset
  pipit_reset_sync u_reset_core (
    .clk         (clk_core),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .sync_rst_n  (rst_core_n)
  );

  // Combine the soft reset on the core side
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      block_core_n <= 1'b0;
    end else begin
      block_core_n <= !block_reset;
    end
  end

  // Bypass the block reset in test mode
  // The link synchronizer's own reset is taken from the pin too, or its stages would be cleared while they shift.
  pipit_reset_mux u_block_core_bypass (
    .rst_function_n (block_core_n),
    .rst_test_n     (rst_n),
    .select_test    (test_mode),
    .rst_out_n      (rst_block_core_n)
  );

  // Assert the link side with the core side, release it in the link domain
  pipit_reset_sync u_reset_link (
    .clk         (clk_link_root),
    .async_rst_n (rst_block_core_n),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .sync_rst_n  (rst_block_link_n)
  );

  // Register the core gate enables
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane0_enable <= 1'b0;
      lane1_enable <= 1'b0;
      regs_enable <= 1'b0;
      bist_enable <= 1'b0;
    end else begin
      lane0_enable <= lane0_request;
      lane1_enable <= lane1_request;
      regs_enable <= regs_request;
      bist_enable <= bist_request;
    end
  end

  // Register the serializer gate enable
  always_ff @(posedge clk_link_root or negedge rst_block_link_n) begin
    if (!rst_block_link_n) begin
      serial_enable <= 1'b0;
    end else begin
      serial_enable <= serial_request;
    end
  end

  pipit_clock_gate u_gate_lane0 (
    .clk         (clk_core),
    .enable      (lane0_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_lane0)
  );

  pipit_clock_gate u_gate_lane1 (
    .clk         (clk_core),
    .enable      (lane1_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_lane1)
  );

  pipit_clock_gate u_gate_regs (
    .clk         (clk_core),
    .enable      (regs_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_regs)
  );

  pipit_clock_gate u_gate_bist (
    .clk         (clk_core),
    .enable      (bist_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_bist)
  );

  pipit_clock_gate u_gate_serial (
    .clk         (clk_link_root),
    .enable      (serial_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_serial)
  );

endmodule
