// Decision unit, releases 1.3 and 1.4 side by side
module decision_pair
  import pipit_pkg::*;
(
  input  logic          clk,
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
  input  logic [5:0]    min_count,
  input  logic [2:0]    best_index,
  input  logic          above_high,
  input  logic          below_low,
  input  logic          below_previous,
  input  logic          above_previous
);

  pulse_record_t record_next_old, record_next_new;
  logic          event_valid_old, event_valid_new;
  logic [63:0]   event_data_old, event_data_new;

  pipit_decision_r13 u_old (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .valid (valid), .well (well), .sample (sample),
    .record (record), .area_sum (area_sum), .moment_sum (moment_sum), .count_next (count_next),
    .count_full (count_full), .gap_reached (gap_reached), .gap_entry_close (gap_entry_close),
    .min_count (min_count), .best_index (best_index), .above_high (above_high), .below_low (below_low),
    .below_previous (below_previous), .above_previous (above_previous), .record_next (record_next_old),
    .event_valid (event_valid_old), .event_data (event_data_old)
  );

  pipit_decision_r14 u_new (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .valid (valid), .well (well), .sample (sample),
    .record (record), .area_sum (area_sum), .moment_sum (moment_sum), .count_next (count_next),
    .count_full (count_full), .gap_reached (gap_reached), .gap_entry_close (gap_entry_close),
    .min_count (min_count), .best_index (best_index), .above_high (above_high), .below_low (below_low),
    .below_previous (below_previous), .above_previous (above_previous), .record_next (record_next_new),
    .event_valid (event_valid_new), .event_data (event_data_new)
  );

  // Hold the reset until the first clock edge
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always @* assume (started || !rst_n);

  // Compare the ports
  always @* begin
    record_next_same: assert (record_next_old == record_next_new);
    event_valid_same: assert (event_valid_old == event_valid_new);
    if (event_valid_old) begin
      event_data_same: assert (event_data_old == event_data_new);
    end
  end

endmodule
