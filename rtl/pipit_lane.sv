// Detection lane
module pipit_lane
  import pipit_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        phase,
  input  logic        issue_valid,
  input  logic [9:0]  issue_beat,
  input  logic [11:0] issue_sample,
  input  logic        sweep_active,
  input  logic [8:0]  sweep_addr,
  input  logic [15:0] thresh_high,
  input  logic [15:0] thresh_low,
  input  logic [3:0]  merge_window,
  input  logic [5:0]  min_count,
  input  logic [7:0]  gain [NUM_WIDTHS],
  input  logic [10:0] well_base,
  input  logic        bist_en,
  input  logic [5:0]  bist_men,
  input  logic [5:0]  bist_wen,
  input  logic [5:0]  bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic        bist_expect,
  output logic [5:0]  bist_mismatch,
  output logic        event_valid,
  output logic [63:0] event_data,
  output logic        busy
);

  logic [10:1]      valid_q;
  logic [9:0]       beat_q [1:9];
  logic [11:0]      sample_q [1:3];
  logic             sweep_q;
  logic             read_even;
  logic             read_odd;
  logic             write_even;
  logic             write_odd;
  logic             ext_write_even;
  logic             ext_write_odd;
  logic [8:0]       write_address;
  logic [8:0]       ext_write_address;
  logic [63:0]      lo_write_data;
  logic [63:0]      hi_write_data;
  logic [31:0]      ext_write_data;
  logic [63:0]      even_lo;
  logic [63:0]      even_hi;
  logic [31:0]      even_ext;
  logic [63:0]      odd_lo;
  logic [63:0]      odd_hi;
  logic [31:0]      odd_ext;
  logic [7:0][11:0] window;
  pulse_record_t    record;
  logic [11:0]      decision_sample;
  pulse_record_t    decision_record;
  pulse_record_t    record_next;
  logic [17:0]      area_sum;
  logic [22:0]      moment_sum;
  logic [5:0]       count_next;
  logic             count_full;
  logic             gap_reached;
  logic             gap_entry_close;
  logic [2:0]       best_index;
  logic             above_high;
  logic             below_low;
  logic             below_previous;
  logic             above_previous;

  // Advance the beat through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      sweep_q <= 1'b0;
    end else begin
      valid_q <= {valid_q[9:1], issue_valid};
      sweep_q <= sweep_active;
    end
  end

  always_ff @(posedge clk) begin
    beat_q[1] <= issue_beat;
    for (int n = 2; n <= 9; n++) begin
      beat_q[n] <= beat_q[n-1];
    end
    sample_q[1] <= issue_sample;
    sample_q[2] <= sample_q[1];
    sample_q[3] <= sample_q[2];
  end

  assign busy = |valid_q || sweep_q;

  // Check that the sweep flag clears in reset and is set once the sweep is past its first address
  // Both are checked between clock edges, after the flag has taken the edge and any reset, and an unknown
  // value before the first reset passes.
  always @(negedge clk) begin
    assert (rst_n !== 1'b0 || sweep_q !== 1'b1);
    assert (!(rst_n === 1'b1 && sweep_active === 1'b1 && (sweep_addr != 9'd0) === 1'b1) || sweep_q !== 1'b0);
  end

  // Request bank accesses
  // Reads at e2 and writes at e9 and e11 of the same bank fall on opposite phases, so they never meet.
  assign read_even = issue_valid && !issue_beat[0];
  assign read_odd = issue_valid && issue_beat[0];
  assign write_even = sweep_active || (valid_q[7] && !beat_q[7][0]);
  assign write_odd = sweep_active || (valid_q[7] && beat_q[7][0]);
  assign ext_write_even = sweep_active || (valid_q[9] && !beat_q[9][0]);
  assign ext_write_odd = sweep_active || (valid_q[9] && beat_q[9][0]);
  assign write_address = sweep_active ? sweep_addr : beat_q[7][9:1];
  assign ext_write_address = sweep_active ? sweep_addr : beat_q[9][9:1];

  // Even wells
  pipit_bank u_bank_even (
    .clk               (clk),
    .rst_n             (rst_n),
    .read              (read_even),
    .read_address      (issue_beat[9:1]),
    .write             (write_even),
    .write_address     (write_address),
    .ext_write         (ext_write_even),
    .ext_write_address (ext_write_address),
    .lo_write_data     (lo_write_data),
    .hi_write_data     (hi_write_data),
    .ext_write_data    (ext_write_data),
    .lo_read_data      (even_lo),
    .hi_read_data      (even_hi),
    .ext_read_data     (even_ext),
    .bist_en           (bist_en),
    .bist_men          (bist_men[2:0]),
    .bist_wen          (bist_wen[2:0]),
    .bist_ren          (bist_ren[2:0]),
    .bist_addr         (bist_addr),
    .bist_din          (bist_din),
    .bist_expect       (bist_expect),
    .bist_mismatch     (bist_mismatch[2:0])
  );

  // Odd wells
  pipit_bank u_bank_odd (
    .clk               (clk),
    .rst_n             (rst_n),
    .read              (read_odd),
    .read_address      (issue_beat[9:1]),
    .write             (write_odd),
    .write_address     (write_address),
    .ext_write         (ext_write_odd),
    .ext_write_address (ext_write_address),
    .lo_write_data     (lo_write_data),
    .hi_write_data     (hi_write_data),
    .ext_write_data    (ext_write_data),
    .lo_read_data      (odd_lo),
    .hi_read_data      (odd_hi),
    .ext_read_data     (odd_ext),
    .bist_en           (bist_en),
    .bist_men          (bist_men[5:3]),
    .bist_wen          (bist_wen[5:3]),
    .bist_ren          (bist_ren[5:3]),
    .bist_addr         (bist_addr),
    .bist_din          (bist_din),
    .bist_expect       (bist_expect),
    .bist_mismatch     (bist_mismatch[5:3])
  );


  // Select the window, e4
  pipit_window u_window (
    .clk      (clk),
    .bank     (beat_q[3][0]),
    .sample   (sample_q[3]),
    .even_lo  (even_lo),
    .even_hi  (even_hi),
    .even_ext (even_ext),
    .odd_lo   (odd_lo),
    .odd_hi   (odd_hi),
    .odd_ext  (odd_ext),
    .window   (window),
    .record   (record)
  );

  // Score the widths, e5 to e7
  pipit_correlator u_correlator (
    .clk            (clk),
    .window         (window),
    .gain           (gain),
    .thresh_high    (thresh_high),
    .thresh_low     (thresh_low),
    .best_index     (best_index),
    .above_high     (above_high),
    .below_low      (below_low),
    .below_previous (below_previous),
    .above_previous (above_previous)
  );

  // Carry the record and accumulate, e5 to e7
  pipit_accumulator u_accumulator (
    .clk             (clk),
    .sample          (window[0]),
    .record          (record),
    .merge_window    (merge_window),
    .sample_out      (decision_sample),
    .record_out      (decision_record),
    .area_sum        (area_sum),
    .moment_sum      (moment_sum),
    .count_next      (count_next),
    .count_full      (count_full),
    .gap_reached     (gap_reached),
    .gap_entry_close (gap_entry_close)
  );

  // Decide and offer the event, e8
  pipit_decision u_decision (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .valid           (valid_q[7]),
    .well            ({beat_q[7], 1'b0} | well_base),
    .sample          (decision_sample),
    .record          (decision_record),
    .area_sum        (area_sum),
    .moment_sum      (moment_sum),
    .count_next      (count_next),
    .count_full      (count_full),
    .gap_reached     (gap_reached),
    .gap_entry_close (gap_entry_close),
    .min_count       (min_count),
    .best_index      (best_index),
    .above_high      (above_high),
    .below_low       (below_low),
    .below_previous  (below_previous),
    .above_previous  (above_previous),
    .record_next     (record_next),
    .event_valid     (event_valid),
    .event_data      (event_data)
  );

  // Write the record back, e8 and e10
  pipit_writeback u_writeback (
    .clk            (clk),
    .sweep          (sweep_active),
    .stored         (window[6:1]),
    .sample         (decision_sample),
    .record_next    (record_next),
    .lo_write_data  (lo_write_data),
    .hi_write_data  (hi_write_data),
    .ext_write_data (ext_write_data)
  );

  // Check the phase rule and the bank schedule
  logic phase_seen;
  logic phase_relation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_seen <= 1'b0;
      phase_relation <= 1'b0;
    end else if (issue_valid) begin
      phase_seen <= 1'b1;
      phase_relation <= phase ^ issue_beat[0];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_valid && phase_seen) || (phase ^ issue_beat[0]) == phase_relation);
  assert property (@(posedge clk) disable iff (!rst_n)
    !(read_even && write_even) && !(read_odd && write_odd));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(read_even && ext_write_even) && !(read_odd && ext_write_odd));

  // Check the bound from FIFO read to event entry
  // Entry k holds a beat read k + 2 edges before the entry edge, so a match in entries 0 to 12 meets the bound.
  logic [12:0] issued_valid;
  logic [9:0]  issued_beat [13];
  logic        event_in_bound;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= '0;
    end else begin
      issued_valid <= {issued_valid[11:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    issued_beat[0] <= issue_beat;
    for (int k = 1; k < 13; k++) begin
      issued_beat[k] <= issued_beat[k-1];
    end
  end

  always_comb begin
    event_in_bound = 1'b0;
    for (int k = 0; k < 13; k++) begin
      if (issued_valid[k] && issued_beat[k] == event_data[63:54]) begin
        event_in_bound = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !event_valid || event_in_bound);

endmodule
