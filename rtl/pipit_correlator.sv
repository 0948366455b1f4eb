// Boxcar correlator
module pipit_correlator
  import pipit_pkg::*;
(
  input  logic             clk,
  input  logic [7:0][11:0] window,
  input  logic [7:0]       gain [NUM_WIDTHS],
  input  logic [15:0]      thresh_high,
  input  logic [15:0]      thresh_low,
  output logic [2:0]       best_index,
  output logic             above_high,
  output logic             below_low,
  output logic             below_previous,
  output logic             above_previous
);

  localparam int PAIRS = (NUM_WIDTHS + 1) / 2;

  logic signed [14:0] x [8];
  logic signed [14:0] pair12;
  logic signed [14:0] pair34;
  logic signed [14:0] pair56;
  logic signed [14:0] run14;
  logic signed [14:0] current_sum [NUM_WIDTHS];
  logic signed [14:0] previous_sum [NUM_WIDTHS];
  logic signed [14:0] current_sum_q [NUM_WIDTHS];
  logic signed [14:0] previous_sum_q [NUM_WIDTHS];
  logic signed [15:0] current_score_q [NUM_WIDTHS];
  logic signed [15:0] previous_score_q [NUM_WIDTHS];
  logic signed [15:0] current_pair [PAIRS];
  logic signed [15:0] previous_pair [PAIRS];
  logic [2:0]         index_pair [PAIRS];
  logic signed [15:0] current_best;
  logic signed [15:0] previous_best;
  logic [2:0]         current_index;

  // Extend the samples
  for (genvar j = 0; j < 8; j++) begin : g_sample
    assign x[j] = 15'(signed'(window[j]));
  end

  // Form shared partial sums
  assign pair12 = x[1] + x[2];
  assign pair34 = x[3] + x[4];
  assign pair56 = x[5] + x[6];
  assign run14 = pair12 + pair34;

  // Sum the current window x0.. and the previous window x1.. of each width
  for (genvar i = 0; i < NUM_WIDTHS; i++) begin : g_sum
    case (template_width(NUM_WIDTHS, i))
      1: begin : g_width1
        assign current_sum[i] = x[0];
        assign previous_sum[i] = x[1];
      end
      2: begin : g_width2
        assign current_sum[i] = x[0] + x[1];
        assign previous_sum[i] = pair12;
      end
      3: begin : g_width3
        assign current_sum[i] = x[0] + pair12;
        assign previous_sum[i] = pair12 + x[3];
      end
      4: begin : g_width4
        assign current_sum[i] = (x[0] + x[3]) + pair12;
        assign previous_sum[i] = run14;
      end
      5: begin : g_width5
        assign current_sum[i] = run14 + x[0];
        assign previous_sum[i] = run14 + x[5];
      end
      6: begin : g_width6
        assign current_sum[i] = run14 + (x[0] + x[5]);
        assign previous_sum[i] = run14 + pair56;
      end
      default: begin : g_width7
        assign current_sum[i] = run14 + (x[0] + pair56);
        assign previous_sum[i] = run14 + (pair56 + x[7]);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    current_sum_q <= current_sum;
    previous_sum_q <= previous_sum;
  end

  // Scale by the gains
  // A 23-bit product holds any sum times 255, and the shift floors it.
  for (genvar i = 0; i < NUM_WIDTHS; i++) begin : g_score
    logic signed [22:0] current_product;
    logic signed [22:0] previous_product;

    assign current_product = current_sum_q[i] * signed'({1'b0, gain[i]});
    assign previous_product = previous_sum_q[i] * signed'({1'b0, gain[i]});

    always_ff @(posedge clk) begin
      current_score_q[i] <= 16'(current_product >>> 7);
      previous_score_q[i] <= 16'(previous_product >>> 7);
    end
  end

  // Take the maximum across widths
  // Neighbours are reduced in pairs, then every pair winner is compared with every other, so the
  // depth is two comparisons for up to six widths. A higher index wins only when strictly greater.
  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    if (2 * i + 1 < NUM_WIDTHS) begin : g_compare
      logic current_upper;

      assign current_upper = current_score_q[2 * i + 1] > current_score_q[2 * i];
      assign current_pair[i] = current_upper ? current_score_q[2 * i + 1] : current_score_q[2 * i];
      assign index_pair[i] = current_upper ? 3'(2 * i + 1) : 3'(2 * i);
      assign previous_pair[i] = (previous_score_q[2 * i + 1] > previous_score_q[2 * i]) ?
                                previous_score_q[2 * i + 1] : previous_score_q[2 * i];
    end else begin : g_single
      assign current_pair[i] = current_score_q[2 * i];
      assign index_pair[i] = 3'(2 * i);
      assign previous_pair[i] = previous_score_q[2 * i];
    end
  end

  always_comb begin
    logic current_chosen;
    logic previous_chosen;

    current_best = '0;
    previous_best = '0;
    current_index = '0;
    for (int i = 0; i < PAIRS; i++) begin
      current_chosen = 1'b1;
      previous_chosen = 1'b1;
      for (int j = 0; j < PAIRS; j++) begin
        if (j < i) begin
          current_chosen = current_chosen && current_pair[i] > current_pair[j];
          previous_chosen = previous_chosen && previous_pair[i] > previous_pair[j];
        end
        if (j > i) begin
          current_chosen = current_chosen && !(current_pair[j] > current_pair[i]);
          previous_chosen = previous_chosen && !(previous_pair[j] > previous_pair[i]);
        end
      end
      current_best = current_best | (current_chosen ? current_pair[i] : '0);
      previous_best = previous_best | (previous_chosen ? previous_pair[i] : '0);
      current_index = current_index | (current_chosen ? index_pair[i] : '0);
    end
  end

  // Compare with the thresholds and the previous window
  always_ff @(posedge clk) begin
    best_index <= current_index;
    above_high <= current_best >= signed'(thresh_high);
    below_low <= current_best < signed'(thresh_low);
    below_previous <= current_best < previous_best;
    above_previous <= current_best > previous_best;
  end

endmodule
