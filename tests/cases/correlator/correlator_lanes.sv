// Correlators of both lanes
module correlator_lanes
  import pipit_pkg::*;
#(
  parameter int SCAN_BITS = 1
) (
  input  logic                 lane0_clk,
  input  logic                 lane1_clk,
  input  logic [95:0]          lane0_window,
  input  logic [95:0]          lane1_window,
  input  logic [47:0]          gain,
  input  logic [15:0]          thresh_high,
  input  logic [15:0]          thresh_low,
  input  logic                 test_scan_en,
  input  logic [SCAN_BITS-1:0] scan_data,
  output logic [14:0]          lane0_current_sum_q_0,
  output logic [14:0]          lane0_current_sum_q_1,
  output logic [14:0]          lane0_current_sum_q_2,
  output logic [14:0]          lane0_current_sum_q_3,
  output logic [14:0]          lane0_current_sum_q_4,
  output logic [14:0]          lane0_current_sum_q_5,
  output logic [14:0]          lane0_previous_sum_q_0,
  output logic [14:0]          lane0_previous_sum_q_1,
  output logic [14:0]          lane0_previous_sum_q_2,
  output logic [14:0]          lane0_previous_sum_q_3,
  output logic [14:0]          lane0_previous_sum_q_4,
  output logic [14:0]          lane0_previous_sum_q_5,
  output logic [15:0]          lane0_current_score_q_0,
  output logic [15:0]          lane0_current_score_q_1,
  output logic [15:0]          lane0_current_score_q_2,
  output logic [15:0]          lane0_current_score_q_3,
  output logic [15:0]          lane0_current_score_q_4,
  output logic [15:0]          lane0_current_score_q_5,
  output logic [15:0]          lane0_previous_score_q_0,
  output logic [15:0]          lane0_previous_score_q_1,
  output logic [15:0]          lane0_previous_score_q_2,
  output logic [15:0]          lane0_previous_score_q_3,
  output logic [15:0]          lane0_previous_score_q_4,
  output logic [15:0]          lane0_previous_score_q_5,
  output logic [2:0]           lane0_best_index,
  output logic                 lane0_above_high,
  output logic                 lane0_below_low,
  output logic                 lane0_below_previous,
  output logic                 lane0_above_previous,
  output logic [14:0]          lane1_current_sum_q_0,
  output logic [14:0]          lane1_current_sum_q_1,
  output logic [14:0]          lane1_current_sum_q_2,
  output logic [14:0]          lane1_current_sum_q_3,
  output logic [14:0]          lane1_current_sum_q_4,
  output logic [14:0]          lane1_current_sum_q_5,
  output logic [14:0]          lane1_previous_sum_q_0,
  output logic [14:0]          lane1_previous_sum_q_1,
  output logic [14:0]          lane1_previous_sum_q_2,
  output logic [14:0]          lane1_previous_sum_q_3,
  output logic [14:0]          lane1_previous_sum_q_4,
  output logic [14:0]          lane1_previous_sum_q_5,
  output logic [15:0]          lane1_current_score_q_0,
  output logic [15:0]          lane1_current_score_q_1,
  output logic [15:0]          lane1_current_score_q_2,
  output logic [15:0]          lane1_current_score_q_3,
  output logic [15:0]          lane1_current_score_q_4,
  output logic [15:0]          lane1_current_score_q_5,
  output logic [15:0]          lane1_previous_score_q_0,
  output logic [15:0]          lane1_previous_score_q_1,
  output logic [15:0]          lane1_previous_score_q_2,
  output logic [15:0]          lane1_previous_score_q_3,
  output logic [15:0]          lane1_previous_score_q_4,
  output logic [15:0]          lane1_previous_score_q_5,
  output logic [2:0]           lane1_best_index,
  output logic                 lane1_above_high,
  output logic                 lane1_below_low,
  output logic                 lane1_below_previous,
  output logic                 lane1_above_previous
);

  logic [7:0] gain_element [NUM_WIDTHS];

  // Take the gains in reverse element order
  // Synthesis lays the register file's gain array out with element 0 in the top byte.
  for (genvar i = 0; i < NUM_WIDTHS; i++) begin : g_gain
    assign gain_element[i] = gain[8 * (NUM_WIDTHS - 1 - i) +: 8];
  end

  // Name the instances as the chip does, so that registers pair by name
  pipit_correlator \u_core.u_lane0.u_correlator (
    .clk            (lane0_clk),
    .window         (lane0_window),
    .gain           (gain_element),
    .thresh_high    (thresh_high),
    .thresh_low     (thresh_low),
    .best_index     (lane0_best_index),
    .above_high     (lane0_above_high),
    .below_low      (lane0_below_low),
    .below_previous (lane0_below_previous),
    .above_previous (lane0_above_previous)
  );

  pipit_correlator \u_core.u_lane1.u_correlator (
    .clk            (lane1_clk),
    .window         (lane1_window),
    .gain           (gain_element),
    .thresh_high    (thresh_high),
    .thresh_low     (thresh_low),
    .best_index     (lane1_best_index),
    .above_high     (lane1_above_high),
    .below_low      (lane1_below_low),
    .below_previous (lane1_below_previous),
    .above_previous (lane1_above_previous)
  );

  // Show the inner registers
  assign lane0_current_sum_q_0 = \u_core.u_lane0.u_correlator .current_sum_q[0];
  assign lane0_current_sum_q_1 = \u_core.u_lane0.u_correlator .current_sum_q[1];
  assign lane0_current_sum_q_2 = \u_core.u_lane0.u_correlator .current_sum_q[2];
  assign lane0_current_sum_q_3 = \u_core.u_lane0.u_correlator .current_sum_q[3];
  assign lane0_current_sum_q_4 = \u_core.u_lane0.u_correlator .current_sum_q[4];
  assign lane0_current_sum_q_5 = \u_core.u_lane0.u_correlator .current_sum_q[5];
  assign lane0_previous_sum_q_0 = \u_core.u_lane0.u_correlator .previous_sum_q[0];
  assign lane0_previous_sum_q_1 = \u_core.u_lane0.u_correlator .previous_sum_q[1];
  assign lane0_previous_sum_q_2 = \u_core.u_lane0.u_correlator .previous_sum_q[2];
  assign lane0_previous_sum_q_3 = \u_core.u_lane0.u_correlator .previous_sum_q[3];
  assign lane0_previous_sum_q_4 = \u_core.u_lane0.u_correlator .previous_sum_q[4];
  assign lane0_previous_sum_q_5 = \u_core.u_lane0.u_correlator .previous_sum_q[5];
  assign lane0_current_score_q_0 = \u_core.u_lane0.u_correlator .current_score_q[0];
  assign lane0_current_score_q_1 = \u_core.u_lane0.u_correlator .current_score_q[1];
  assign lane0_current_score_q_2 = \u_core.u_lane0.u_correlator .current_score_q[2];
  assign lane0_current_score_q_3 = \u_core.u_lane0.u_correlator .current_score_q[3];
  assign lane0_current_score_q_4 = \u_core.u_lane0.u_correlator .current_score_q[4];
  assign lane0_current_score_q_5 = \u_core.u_lane0.u_correlator .current_score_q[5];
  assign lane0_previous_score_q_0 = \u_core.u_lane0.u_correlator .previous_score_q[0];
  assign lane0_previous_score_q_1 = \u_core.u_lane0.u_correlator .previous_score_q[1];
  assign lane0_previous_score_q_2 = \u_core.u_lane0.u_correlator .previous_score_q[2];
  assign lane0_previous_score_q_3 = \u_core.u_lane0.u_correlator .previous_score_q[3];
  assign lane0_previous_score_q_4 = \u_core.u_lane0.u_correlator .previous_score_q[4];
  assign lane0_previous_score_q_5 = \u_core.u_lane0.u_correlator .previous_score_q[5];
  assign lane1_current_sum_q_0 = \u_core.u_lane1.u_correlator .current_sum_q[0];
  assign lane1_current_sum_q_1 = \u_core.u_lane1.u_correlator .current_sum_q[1];
  assign lane1_current_sum_q_2 = \u_core.u_lane1.u_correlator .current_sum_q[2];
  assign lane1_current_sum_q_3 = \u_core.u_lane1.u_correlator .current_sum_q[3];
  assign lane1_current_sum_q_4 = \u_core.u_lane1.u_correlator .current_sum_q[4];
  assign lane1_current_sum_q_5 = \u_core.u_lane1.u_correlator .current_sum_q[5];
  assign lane1_previous_sum_q_0 = \u_core.u_lane1.u_correlator .previous_sum_q[0];
  assign lane1_previous_sum_q_1 = \u_core.u_lane1.u_correlator .previous_sum_q[1];
  assign lane1_previous_sum_q_2 = \u_core.u_lane1.u_correlator .previous_sum_q[2];
  assign lane1_previous_sum_q_3 = \u_core.u_lane1.u_correlator .previous_sum_q[3];
  assign lane1_previous_sum_q_4 = \u_core.u_lane1.u_correlator .previous_sum_q[4];
  assign lane1_previous_sum_q_5 = \u_core.u_lane1.u_correlator .previous_sum_q[5];
  assign lane1_current_score_q_0 = \u_core.u_lane1.u_correlator .current_score_q[0];
  assign lane1_current_score_q_1 = \u_core.u_lane1.u_correlator .current_score_q[1];
  assign lane1_current_score_q_2 = \u_core.u_lane1.u_correlator .current_score_q[2];
  assign lane1_current_score_q_3 = \u_core.u_lane1.u_correlator .current_score_q[3];
  assign lane1_current_score_q_4 = \u_core.u_lane1.u_correlator .current_score_q[4];
  assign lane1_current_score_q_5 = \u_core.u_lane1.u_correlator .current_score_q[5];
  assign lane1_previous_score_q_0 = \u_core.u_lane1.u_correlator .previous_score_q[0];
  assign lane1_previous_score_q_1 = \u_core.u_lane1.u_correlator .previous_score_q[1];
  assign lane1_previous_score_q_2 = \u_core.u_lane1.u_correlator .previous_score_q[2];
  assign lane1_previous_score_q_3 = \u_core.u_lane1.u_correlator .previous_score_q[3];
  assign lane1_previous_score_q_4 = \u_core.u_lane1.u_correlator .previous_score_q[4];
  assign lane1_previous_score_q_5 = \u_core.u_lane1.u_correlator .previous_score_q[5];

endmodule
