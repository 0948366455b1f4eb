// Accumulators of both lanes
module accumulator_lanes
  import pipit_pkg::*;
#(
  parameter int SCAN_BITS = 1
) (
  input  logic                 lane0_clk,
  input  logic                 lane1_clk,
  input  logic [11:0]          lane0_sample,
  input  logic [11:0]          lane1_sample,
  input  pulse_record_t        lane0_record,
  input  pulse_record_t        lane1_record,
  input  logic [3:0]           merge_window,
  input  logic                 test_scan_en,
  input  logic [SCAN_BITS-1:0] scan_data,
  output logic [11:0]          lane0_sample_q_0,
  output logic [11:0]          lane0_sample_q_1,
  output logic [11:0]          lane0_sample_out,
  output pulse_record_t        lane0_record_q_0,
  output pulse_record_t        lane0_record_q_1,
  output pulse_record_t        lane0_record_out,
  output logic [17:0]          lane0_weighted_sample_q,
  output logic                 lane0_count_full,
  output logic                 lane0_gap_reached,
  output logic                 lane0_gap_entry_close,
  output logic [11:0]          lane1_sample_q_0,
  output logic [11:0]          lane1_sample_q_1,
  output logic [11:0]          lane1_sample_out,
  output pulse_record_t        lane1_record_q_0,
  output pulse_record_t        lane1_record_q_1,
  output pulse_record_t        lane1_record_out,
  output logic [17:0]          lane1_weighted_sample_q,
  output logic                 lane1_count_full,
  output logic                 lane1_gap_reached,
  output logic                 lane1_gap_entry_close
);

  // Name the instances as the chip does, so that registers pair by name
  pipit_accumulator \u_core.u_lane0.u_accumulator (
    .clk             (lane0_clk),
    .sample          (lane0_sample),
    .record          (lane0_record),
    .merge_window    (merge_window),
    .sample_out      (lane0_sample_out),
    .record_out      (lane0_record_out),
    .area_sum        (),
    .moment_sum      (),
    .count_next      (),
    .count_full      (lane0_count_full),
    .gap_reached     (lane0_gap_reached),
    .gap_entry_close (lane0_gap_entry_close)
  );

  pipit_accumulator \u_core.u_lane1.u_accumulator (
    .clk             (lane1_clk),
    .sample          (lane1_sample),
    .record          (lane1_record),
    .merge_window    (merge_window),
    .sample_out      (lane1_sample_out),
    .record_out      (lane1_record_out),
    .area_sum        (),
    .moment_sum      (),
    .count_next      (),
    .count_full      (lane1_count_full),
    .gap_reached     (lane1_gap_reached),
    .gap_entry_close (lane1_gap_entry_close)
  );

  // Show the inner registers
  assign lane0_sample_q_0 = \u_core.u_lane0.u_accumulator .sample_q[0];
  assign lane0_sample_q_1 = \u_core.u_lane0.u_accumulator .sample_q[1];
  assign lane0_record_q_0 = \u_core.u_lane0.u_accumulator .record_q[0];
  assign lane0_record_q_1 = \u_core.u_lane0.u_accumulator .record_q[1];
  assign lane0_weighted_sample_q = \u_core.u_lane0.u_accumulator .weighted_sample_q;
  assign lane1_sample_q_0 = \u_core.u_lane1.u_accumulator .sample_q[0];
  assign lane1_sample_q_1 = \u_core.u_lane1.u_accumulator .sample_q[1];
  assign lane1_record_q_0 = \u_core.u_lane1.u_accumulator .record_q[0];
  assign lane1_record_q_1 = \u_core.u_lane1.u_accumulator .record_q[1];
  assign lane1_weighted_sample_q = \u_core.u_lane1.u_accumulator .weighted_sample_q;

endmodule
