// Pulse accumulator
module pipit_accumulator
  import pipit_pkg::*;
(
  input  logic          clk,
  input  logic [11:0]   sample,
  input  pulse_record_t record,
  input  logic [3:0]    merge_window,
  output logic [11:0]   sample_out,
  output pulse_record_t record_out,
  output logic [17:0]   area_sum,
  output logic [22:0]   moment_sum,
  output logic [5:0]    count_next,
  output logic          count_full,
  output logic          gap_reached,
  output logic          gap_entry_close
);

  logic [11:0]        sample_q [2];
  pulse_record_t      record_q [2];
  logic signed [17:0] weighted_sample;
  logic signed [17:0] weighted_sample_q;

  // Carry the sample and the record to the decision stage
  always_ff @(posedge clk) begin
    sample_q[0] <= sample;
    sample_q[1] <= sample_q[0];
    sample_out <= sample_q[1];
    record_q[0] <= record;
    record_q[1] <= record_q[0];
    record_out <= record_q[1];
  end

  // Weight the sample by its index in the pulse
  assign weighted_sample = signed'({1'b0, record_q[1].count}) * signed'(sample_q[1]);

  // Test the gap and count limits
  // A merge window of 0 acts as 1, which the comparisons give without a special case.
  always_ff @(posedge clk) begin
    weighted_sample_q <= weighted_sample;
    count_full <= record_q[1].count == 6'd62;
    gap_reached <= {1'b0, record_q[1].gap} + 5'd1 >= {1'b0, merge_window};
    gap_entry_close <= merge_window <= 4'd1;
  end

  // Accumulate
  assign area_sum = record_out.area + 18'(signed'(sample_out));
  assign moment_sum = record_out.moment + 23'(weighted_sample_q);
  assign count_next = record_out.count + 6'd1;

endmodule
