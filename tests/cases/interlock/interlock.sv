// BIST enable only inside the block reset
module interlock_proof
  import pipit_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        clk_spi,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        lane0_request,
  input  logic        lane1_request,
  input  logic        serial_request,
  input  logic [6:0]  held_address,
  input  logic [15:0] held_data,
  input  logic        write_toggle,
  input  logic        read_toggle,
  input  logic        sweep_active,
  input  logic        synced,
  input  logic [15:0] dropped,
  input  logic [15:0] frame_errors,
  input  logic [15:0] event_drops0,
  input  logic [15:0] event_drops1,
  input  logic        serial_stopped_synced,
  input  logic [5:0]  lane0_mismatch,
  input  logic [5:0]  lane1_mismatch,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data
);

  logic clk_link_root, clk_spi_root, clk_lane0, clk_lane1, clk_regs, clk_bist, clk_serial, serial_enable;
  logic rst_core_n, rst_block_core_n, rst_block_link_n;
  logic regs_request, block_reset, bist_request, bist_active, bist_finished, bist_done, bist_en;
  logic stop_request, dropped_clear, frame_errors_clear, drops0_clear, drops1_clear, read_ack_toggle;
  logic [15:0] read_data, thresh_high, thresh_low;
  logic [3:0]  merge_window;
  logic [7:0]  gain [NUM_WIDTHS];
  logic [11:0] bist_fail_map;
  logic [5:0]  bist_men, bist_wen, bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic        bist_expect;

  pipit_clocks u_clocks (
    .clk_core (clk_core), .clk_link (clk_link), .clk_spi (clk_spi), .rst_n (rst_n), .test_mode (test_mode),
    .block_reset (block_reset), .lane0_request (lane0_request), .lane1_request (lane1_request),
    .regs_request (regs_request), .bist_request (bist_request || bist_active), .serial_request (serial_request),
    .clk_link_root (clk_link_root), .clk_spi_root (clk_spi_root), .clk_lane0 (clk_lane0), .clk_lane1 (clk_lane1),
    .clk_regs (clk_regs), .clk_bist (clk_bist), .clk_serial (clk_serial), .serial_enable (serial_enable),
    .rst_core_n (rst_core_n), .rst_block_core_n (rst_block_core_n), .rst_block_link_n (rst_block_link_n)
  );

  pipit_regs u_regs (
    .clk_core (clk_core), .clk_regs (clk_regs), .rst_core_n (rst_core_n), .regs_request (regs_request),
    .held_address (held_address), .held_data (held_data), .write_toggle (write_toggle),
    .read_toggle (read_toggle), .read_data (read_data), .read_ack_toggle (read_ack_toggle),
    .thresh_high (thresh_high), .thresh_low (thresh_low), .merge_window (merge_window), .gain (gain),
    .sweep_active (sweep_active), .synced (synced), .dropped (dropped), .frame_errors (frame_errors),
    .event_drops0 (event_drops0), .event_drops1 (event_drops1), .dropped_clear (dropped_clear),
    .frame_errors_clear (frame_errors_clear), .drops0_clear (drops0_clear), .drops1_clear (drops1_clear),
    .serial_stopped_synced (serial_stopped_synced), .stop_request (stop_request), .block_reset (block_reset),
    .bist_request (bist_request), .bist_finished (bist_finished), .bist_done (bist_done),
    .bist_fail_map (bist_fail_map)
  );

  pipit_bist u_bist (
    .clk_bist (clk_bist), .rst_core_n (rst_core_n), .bist_request (bist_request), .bist_active (bist_active),
    .bist_finished (bist_finished), .bist_done (bist_done), .bist_fail_map (bist_fail_map), .bist_en (bist_en),
    .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_din (bist_din), .bist_expect (bist_expect), .lane0_mismatch (lane0_mismatch),
    .lane1_mismatch (lane1_mismatch)
  );

  // Functional mode, and a chip reset until the first core clock edge
  logic started = 1'b0;
  always_ff @(posedge clk_core) started <= 1'b1;
  always @* assume (!test_mode);
  always @* assume (started || !rst_n);

  // The original wrapper and the mutant on lane 1's clock and block reset, with any requests
  logic [31:0] read_data_original;
  logic [31:0] read_data_mutant;
  logic        mismatch_original;
  logic        mismatch_mutant;

  pipit_sram_512x32 u_original (
    .clk (clk_lane1), .rst_n (rst_block_core_n), .read (read), .write (write), .address (address),
    .write_data (write_data), .read_data (read_data_original), .bist_en (bist_en), .bist_men (bist_men[2]),
    .bist_wen (bist_wen[2]), .bist_ren (bist_ren[2]), .bist_addr (bist_addr), .bist_din (bist_din[31:0]),
    .bist_expect (bist_expect), .bist_mismatch (mismatch_original)
  );

  pipit_sram_512x32_mutant u_mutant (
    .clk (clk_lane1), .rst_n (rst_block_core_n), .read (read), .write (write), .address (address),
    .write_data (write_data), .read_data (read_data_mutant), .bist_en (bist_en), .bist_men (bist_men[2]),
    .bist_wen (bist_wen[2]), .bist_ren (bist_ren[2]), .bist_addr (bist_addr), .bist_din (bist_din[31:0]),
    .bist_expect (bist_expect), .bist_mismatch (mismatch_mutant)
  );

  always @* assert (read_data_original == read_data_mutant && mismatch_original == mismatch_mutant);

  // The lanes and their memory wrappers are reset by rst_block_core_n, so the wrappers' normal port is held
  // disabled whenever the BIST enable is high
  always @* assert (!bist_en || !rst_block_core_n);

endmodule
