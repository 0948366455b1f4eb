// Pipit-PDET core
module pipit_core
  import pipit_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sensor_clk,
  input  logic        sensor_valid,
  input  logic        sensor_frame,
  input  logic [23:0] sensor_data,
  input  logic        event_hold,
  output logic        event_valid,
  output logic        event_first,
  output logic [15:0] event_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable
);

  // Clocks and resets
  logic        clk_link_root;
  logic        clk_spi_root;
  logic        clk_lane0;
  logic        clk_lane1;
  logic        clk_regs;
  logic        clk_bist;
  logic        clk_serial;
  logic        serial_enable;
  logic        rst_core_n;
  logic        rst_block_core_n;
  logic        rst_block_link_n;
  logic        lane0_request;
  logic        lane1_request;
  logic        regs_request;
  logic        bist_gate_request;
  logic        serial_request;

  // Issue and sweep
  logic        phase;
  logic        issue_valid;
  logic [9:0]  issue_beat;
  logic [11:0] issue_sample0;
  logic [11:0] issue_sample1;
  logic        sweep_active;
  logic [8:0]  sweep_addr;
  logic        lane_request;
  logic        synced;
  logic        lane0_busy;
  logic        lane1_busy;

  // Events
  logic        lane0_event_valid;
  logic [63:0] lane0_event_data;
  logic        lane1_event_valid;
  logic [63:0] lane1_event_data;

  // Registers and counters
  logic [6:0]  held_address;
  logic [15:0] held_data;
  logic        write_toggle;
  logic        read_toggle;
  logic [15:0] read_data;
  logic        read_ack_toggle;
  logic [15:0] thresh_high;
  logic [15:0] thresh_low;
  logic [3:0]  merge_window;
  logic [5:0]  min_count;
  logic [7:0]  gain [NUM_WIDTHS];
  logic [15:0] dropped;
  logic [15:0] frame_errors;
  logic [15:0] event_drops0;
  logic [15:0] event_drops1;
  logic        dropped_clear;
  logic        frame_errors_clear;
  logic        drops0_clear;
  logic        drops1_clear;
  logic        serial_stopped_synced;
  logic        stop_request;
  logic        block_reset;

  // BIST
  logic        bist_request;
  logic        bist_active;
  logic        bist_finished;
  logic        bist_done;
  logic [11:0] bist_fail_map;
  logic        bist_en;
  logic [5:0]  bist_men;
  logic [5:0]  bist_wen;
  logic [5:0]  bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic        bist_expect;
  logic [5:0]  lane0_bist_mismatch;
  logic [5:0]  lane1_bist_mismatch;

  // Request the clock gates
  assign lane0_request = lane_request || lane0_busy || bist_active;
  assign lane1_request = lane_request || lane1_busy || bist_active;
  assign bist_gate_request = bist_request || bist_active;

  pipit_clocks u_clocks (
    .clk_core         (clk_core),
    .clk_link         (sensor_clk),
    .clk_spi          (spi_sclk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .block_reset      (block_reset),
    .lane0_request    (lane0_request),
    .lane1_request    (lane1_request),
    .regs_request     (regs_request),
    .bist_request     (bist_gate_request),
    .serial_request   (serial_request),
    .clk_link_root    (clk_link_root),
    .clk_spi_root     (clk_spi_root),
    .clk_lane0        (clk_lane0),
    .clk_lane1        (clk_lane1),
    .clk_regs         (clk_regs),
    .clk_bist         (clk_bist),
    .clk_serial       (clk_serial),
    .serial_enable    (serial_enable),
    .rst_core_n       (rst_core_n),
    .rst_block_core_n (rst_block_core_n),
    .rst_block_link_n (rst_block_link_n)
  );

  pipit_input u_input (
    .clk_link_root      (clk_link_root),
    .test_mode          (test_mode),
    .rst_block_link_n   (rst_block_link_n),
    .sensor_valid       (sensor_valid),
    .sensor_frame       (sensor_frame),
    .sensor_data        (sensor_data),
    .clk_core           (clk_core),
    .rst_block_core_n   (rst_block_core_n),
    .lane0_busy         (lane0_busy),
    .lane1_busy         (lane1_busy),
    .phase              (phase),
    .issue_valid        (issue_valid),
    .issue_beat         (issue_beat),
    .issue_sample0      (issue_sample0),
    .issue_sample1      (issue_sample1),
    .sweep_active       (sweep_active),
    .sweep_addr         (sweep_addr),
    .lane_request       (lane_request),
    .synced             (synced),
    .dropped_clear      (dropped_clear),
    .frame_errors_clear (frame_errors_clear),
    .dropped            (dropped),
    .frame_errors       (frame_errors)
  );

  pipit_lane u_lane0 (
    .clk          (clk_lane0),
    .rst_n        (rst_block_core_n),
    .test_mode    (test_mode),
    .phase        (phase),
    .issue_valid  (issue_valid),
    .issue_beat   (issue_beat),
    .issue_sample (issue_sample0),
    .sweep_active (sweep_active),
    .sweep_addr   (sweep_addr),
    .thresh_high  (thresh_high),
    .thresh_low   (thresh_low),
    .merge_window (merge_window),
    .min_count    (min_count),
    .gain         (gain),
    .well_base    (11'd0),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_expect  (bist_expect),
    .bist_mismatch (lane0_bist_mismatch),
    .event_valid  (lane0_event_valid),
    .event_data   (lane0_event_data),
    .busy         (lane0_busy)
  );

  pipit_lane u_lane1 (
    .clk          (clk_lane1),
    .rst_n        (rst_block_core_n),
    .test_mode    (test_mode),
    .phase        (phase),
    .issue_valid  (issue_valid),
    .issue_beat   (issue_beat),
    .issue_sample (issue_sample1),
    .sweep_active (sweep_active),
    .sweep_addr   (sweep_addr),
    .thresh_high  (thresh_high),
    .thresh_low   (thresh_low),
    .merge_window (merge_window),
    .min_count    (min_count),
    .gain         (gain),
    .well_base    (11'd1),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_expect  (bist_expect),
    .bist_mismatch (lane1_bist_mismatch),
    .event_valid  (lane1_event_valid),
    .event_data   (lane1_event_data),
    .busy         (lane1_busy)
  );

  pipit_output u_output (
    .clk_core              (clk_core),
    .test_mode             (test_mode),
    .rst_block_core_n      (rst_block_core_n),
    .lane0_event_valid     (lane0_event_valid),
    .lane0_event_data      (lane0_event_data),
    .lane1_event_valid     (lane1_event_valid),
    .lane1_event_data      (lane1_event_data),
    .drops0_clear          (drops0_clear),
    .drops1_clear          (drops1_clear),
    .event_drops0          (event_drops0),
    .event_drops1          (event_drops1),
    .stop_request          (stop_request),
    .serial_stopped_synced (serial_stopped_synced),
    .clk_link_root         (clk_link_root),
    .clk_serial            (clk_serial),
    .rst_block_link_n      (rst_block_link_n),
    .serial_enable         (serial_enable),
    .serial_request        (serial_request),
    .event_hold            (event_hold),
    .event_valid           (event_valid),
    .event_first           (event_first),
    .event_data            (event_data)
  );

  pipit_spi u_spi (
    .clk_spi_root    (clk_spi_root),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_enable (spi_miso_enable),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .held_address    (held_address),
    .held_data       (held_data),
    .write_toggle    (write_toggle),
    .read_toggle     (read_toggle),
    .read_data       (read_data),
    .read_ack_toggle (read_ack_toggle)
  );

  pipit_regs u_regs (
    .clk_core              (clk_core),
    .clk_regs              (clk_regs),
    .rst_core_n            (rst_core_n),
    .regs_request          (regs_request),
    .held_address          (held_address),
    .held_data             (held_data),
    .write_toggle          (write_toggle),
    .read_toggle           (read_toggle),
    .read_data             (read_data),
    .read_ack_toggle       (read_ack_toggle),
    .thresh_high           (thresh_high),
    .thresh_low            (thresh_low),
    .merge_window          (merge_window),
    .min_count             (min_count),
    .gain                  (gain),
    .sweep_active          (sweep_active),
    .synced                (synced),
    .dropped               (dropped),
    .frame_errors          (frame_errors),
    .event_drops0          (event_drops0),
    .event_drops1          (event_drops1),
    .dropped_clear         (dropped_clear),
    .frame_errors_clear    (frame_errors_clear),
    .drops0_clear          (drops0_clear),
    .drops1_clear          (drops1_clear),
    .serial_stopped_synced (serial_stopped_synced),
    .stop_request          (stop_request),
    .block_reset           (block_reset),
    .bist_request          (bist_request),
    .bist_finished         (bist_finished),
    .bist_done             (bist_done),
    .bist_fail_map         (bist_fail_map)
  );

  pipit_bist u_bist (
    .clk_bist        (clk_bist),
    .rst_core_n      (rst_core_n),
    .bist_request    (bist_request),
    .bist_active     (bist_active),
    .bist_finished   (bist_finished),
    .bist_done       (bist_done),
    .bist_fail_map   (bist_fail_map),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_expect     (bist_expect),
    .lane0_mismatch  (lane0_bist_mismatch),
    .lane1_mismatch  (lane1_bist_mismatch)
  );

endmodule
