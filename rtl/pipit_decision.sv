// Hysteresis decision and event
module pipit_decision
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
  input  logic          above_previous,
  output pulse_record_t record_next,
  output logic          event_valid,
  output logic [63:0]   event_data
);

  logic [2:0]    width_value [8];
  logic          open_pulse;
  logic          split_pulse;
  logic          enter_gap;
  logic          stay_gap;
  logic          end_dip;
  logic          accumulate;
  logic          close_pulse;
  logic [1:0]    state_kept;
  logic [2:0]    width_kept;
  pulse_record_t opened;
  pulse_record_t continued;
  event_t        closed;
  logic          event_load;
  logic          long_enough;
  logic          clk_event;

  // Tabulate the width values
  for (genvar i = 0; i < 8; i++) begin : g_width_value
    assign width_value[i] = 3'(template_width(NUM_WIDTHS, i));
  end

  // Decode the transition
  always_comb begin
    open_pulse = 1'b0;
    split_pulse = 1'b0;
    enter_gap = 1'b0;
    stay_gap = 1'b0;
    end_dip = 1'b0;
    state_kept = record.state;
    width_kept = record.width;
    case (record.state)
      STATE_IDLE: begin
        open_pulse = above_high;
      end
      STATE_RISE: begin
        if (below_low) begin
          enter_gap = 1'b1;
        end else if (below_previous) begin
          state_kept = STATE_FALL;
        end else begin
          width_kept = best_index;
        end
      end
      STATE_FALL: begin
        if (below_low) begin
          enter_gap = 1'b1;
        end else if (above_previous) begin
          split_pulse = 1'b1;
        end
      end
      default: begin
        if (below_low) begin
          stay_gap = 1'b1;
        end else begin
          end_dip = 1'b1;
          state_kept = STATE_RISE;
        end
      end
    endcase
  end

  // Close on the gap rule or at the largest count
  assign accumulate = record.state != STATE_IDLE && !split_pulse;
  assign close_pulse = accumulate && (count_full || (enter_gap && gap_entry_close) || (stay_gap && gap_reached));

  // Form the next record
  assign opened.state = STATE_RISE;
  assign opened.width = best_index;
  assign opened.count = 6'd1;
  assign opened.gap = 4'd0;
  assign opened.area = 18'(signed'(sample));
  assign opened.moment = 23'd0;
  assign opened.merged = 1'b0;

  assign continued.state = (enter_gap || stay_gap) ? STATE_GAP : state_kept;
  assign continued.width = width_kept;
  assign continued.count = count_next;
  assign continued.gap = enter_gap ? 4'd1 : (stay_gap ? record.gap + 4'd1 : 4'd0);
  assign continued.area = area_sum;
  assign continued.moment = moment_sum;
  assign continued.merged = record.merged || end_dip;

  always_comb begin
    if (open_pulse || split_pulse) begin
      record_next = opened;
    end else if (accumulate && !close_pulse) begin
      record_next = continued;
    end else begin
      record_next = '0;
    end
  end

  // Form the event
  // A split reports the pulse as it stood before this sample, a close includes the sample.
  assign closed.well = well;
  assign closed.width = width_value[split_pulse ? record.width : width_kept];
  assign closed.count = split_pulse ? record.count : count_next;
  assign closed.split = split_pulse;
  assign closed.forced = !split_pulse && count_full;
  assign closed.merged = split_pulse ? record.merged : continued.merged;
  assign closed.area = split_pulse ? record.area : area_sum;
  assign closed.moment = split_pulse ? record.moment : moment_sum;

  // Offer the event to the lane queue, unless its width count is below MIN_COUNT
  // A forced close has the count 63, which no MIN_COUNT exceeds, so it always passes.
  assign event_load = valid && (close_pulse || split_pulse);
  assign long_enough = closed.count >= min_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= event_load && long_enough;
    end
  end

  // Load the event register only for an event that is sent
  // The queue takes the register only with event_valid, so between events it holds the last event sent, not the
  // closing record of every beat or an event that MIN_COUNT leaves out.
  pipit_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_load && long_enough),
    .test_enable (test_mode),
    .gated_clk   (clk_event)
  );

  always_ff @(posedge clk_event) begin
    if (event_load) begin
      event_data <= closed;
    end
  end

endmodule
