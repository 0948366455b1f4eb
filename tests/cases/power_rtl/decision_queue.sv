// Decision unit and output unit
// The event register is read only by the output unit, so the gated register is compared through the queue. The
// reference takes release 1.0's decision unit, which has no test_mode, with the same output unit.
module decision_queue
  import pipit_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          valid,
  input  logic [10:0]   well,
  input  logic [11:0]   sample,
  input  pulse_record_t record,
  input  logic [17:0]   area_sum,
  input  logic [22:0]   moment_sum,
  input  logic [5:0]    count_next,
  input  logic          count_full,
  input  logic          gap_reached,
  input  logic          gap_entry_close,
  input  logic [2:0]    best_index,
  input  logic          above_high,
  input  logic          below_low,
  input  logic          below_previous,
  input  logic          above_previous,
  output pulse_record_t record_next,
  output logic          lane_event_valid,

  input  logic          rst_block_core_n,
  input  logic          lane1_event_valid,
  input  logic [63:0]   lane1_event_data,
  input  logic          drops0_clear,
  input  logic          drops1_clear,
  output logic [15:0]   event_drops0,
  output logic [15:0]   event_drops1,
  input  logic          stop_request,
  output logic          serial_stopped_synced,
  input  logic          clk_link_root,
  input  logic          clk_serial,
  input  logic          rst_block_link_n,
  input  logic          serial_enable,
  output logic          serial_request,
  input  logic          event_hold,
  output logic          event_valid,
  output logic          event_first,
  output logic [15:0]   event_data
);

  logic [63:0] lane_event_data;

  pipit_decision u_decision (
    .clk             (clk_core),
    .rst_n           (rst_n),
`ifndef PROOF_GOLDEN
    .test_mode       (test_mode),
`endif
    .valid           (valid),
    .well            (well),
    .sample          (sample),
    .record          (record),
    .area_sum        (area_sum),
    .moment_sum      (moment_sum),
    .count_next      (count_next),
    .count_full      (count_full),
    .gap_reached     (gap_reached),
    .gap_entry_close (gap_entry_close),
    .best_index      (best_index),
    .above_high      (above_high),
    .below_low       (below_low),
    .below_previous  (below_previous),
    .above_previous  (above_previous),
    .record_next     (record_next),
    .event_valid     (lane_event_valid),
    .event_data      (lane_event_data)
  );

  pipit_output u_output (
    .clk_core              (clk_core),
    .test_mode             (test_mode),
    .rst_block_core_n      (rst_block_core_n),
    .lane0_event_valid     (lane_event_valid),
    .lane0_event_data      (lane_event_data),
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

endmodule
