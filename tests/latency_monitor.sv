// FIFO read to event entry latency
`timescale 1ns / 1ps

module latency_monitor #(
  parameter int BOUND = 14
) (
  input logic             clk_core,
  input logic             rst_n,
  input logic             issue_valid,
  input logic [9:0]       issue_beat,
  input logic [4:0]       read_pointer,
  input logic [1:0]       tail0,
  input logic [2:0]       count0,
  input logic [3:0][10:0] queue0_well,
  input logic [1:0]       tail1,
  input logic [2:0]       count1,
  input logic [3:0][10:0] queue1_well
);

  localparam int BEATS = 1024;

  // Read record by beat
  longint read_cycle [BEATS];
  bit     read_seen [BEATS];
  bit     entered [2][BEATS];

  // Values at the previous sample
  longint     cycle = 0;
  bit         armed = 1'b0;
  logic [4:0] last_pointer;
  logic [1:0] last_tail [2];

  // Results
  int events = 0;
  int min_latency = 0;
  int max_latency = 0;
  int late = 0;
  int unmatched = 0;
  int unknown = 0;
  int issues_unread = 0;
  int latency_count [int];

  // Print the counts and the verdict
  function automatic void summarize();
    $display("latency monitor: %0d events, min %0d, max %0d core cycles, bound %0d", events, min_latency,
             max_latency, BOUND);
    foreach (latency_count[latency])
      $display("latency monitor: %0d core cycles, %0d events", latency, latency_count[latency]);
    if (issues_unread != 0)
      $display("latency monitor: %0d beats issued without a read", issues_unread);
    $display("LATENCY events %0d min %0d max %0d late %0d unmatched %0d unknown %0d", events, min_latency,
             max_latency, late, unmatched, unknown);
  endfunction

  // Stop the run at the first fault, since Verilator keeps the exit status at 0 for a $fatal in a final block
  function automatic void report(string message);
    $display("LATENCY ERROR %0.1f ns: %s", $realtime, message);
    summarize();
    $display("LATENCY FAIL");
    $fatal(1, "latency monitor failed");
  endfunction

  // Measure one entry against the last read of its beat
  function automatic void measure(int lane, logic [10:0] well);
    int beat;
    int latency;
    if ($isunknown(well)) begin
      unmatched++;
      report($sformatf("lane %0d entered an event with an unknown well", lane));
      return;
    end
    beat = int'(well[10:1]);
    if (well[0] != 1'(lane)) begin
      unmatched++;
      report($sformatf("lane %0d entered well %0d of the other lane", lane, well));
      return;
    end
    if (!read_seen[beat] || entered[lane][beat]) begin
      unmatched++;
      report($sformatf("lane %0d entered well %0d, whose beat %0d has no read left to match", lane, well, beat));
      return;
    end
    entered[lane][beat] = 1'b1;
    latency = int'(cycle - read_cycle[beat]);
    if (events == 0 || latency < min_latency)
      min_latency = latency;
    if (events == 0 || latency > max_latency)
      max_latency = latency;
    if (events == 0)
      $display("latency monitor: first event, well %0d, %0d core cycles after its read", well, latency);
    events++;
    if (latency_count.exists(latency))
      latency_count[latency]++;
    else
      latency_count[latency] = 1;
    if (latency > BOUND) begin
      late++;
      report($sformatf("lane %0d entered well %0d %0d core cycles after its read, over %0d", lane, well, latency,
                       BOUND));
    end
  endfunction

  // Look for an entry in one lane queue
  function automatic void check_queue(int lane, logic [1:0] tail, logic [2:0] count, logic [3:0][10:0] well);
    if ($isunknown({tail, count})) begin
      unknown++;
      report($sformatf("queue %0d pointer or count unknown", lane));
      return;
    end
    // A reset also moves the tail, but leaves the queue empty, which an entry never does
    if (tail != last_tail[lane] && count != 3'd0) begin
      if (tail != last_tail[lane] + 2'd1) begin
        unmatched++;
        report($sformatf("queue %0d tail moved from %0d to %0d", lane, last_tail[lane], tail));
      end else begin
        measure(lane, well[last_tail[lane]]);
      end
    end
    last_tail[lane] = tail;
  endfunction

  // Sample between edges, after every register has taken the core edge
  always @(negedge clk_core) begin
    cycle++;
    if (rst_n === 1'b0) begin
      if (!armed)
        $display("latency monitor: armed at reset, bound %0d core cycles", BOUND);
      armed = 1'b1;
      last_pointer = read_pointer;
      last_tail[0] = tail0;
      last_tail[1] = tail1;
    end else if (armed) begin

      // Record a beat when the read pointer moves as the issue register loads
      if ($isunknown({issue_valid, read_pointer})) begin
        unknown++;
        report("read pointer or issue_valid unknown");
      end else begin
        if (read_pointer != last_pointer && issue_valid) begin
          if ($isunknown(issue_beat)) begin
            unknown++;
            report("issue_beat unknown at a read");
          end else begin
            read_cycle[issue_beat] = cycle;
            read_seen[issue_beat] = 1'b1;
            entered[0][issue_beat] = 1'b0;
            entered[1][issue_beat] = 1'b0;
          end
        end else if (issue_valid && read_pointer == last_pointer) begin
          issues_unread++;
        end
        last_pointer = read_pointer;
      end

      // Measure each queue's entry
      check_queue(0, tail0, count0, queue0_well);
      check_queue(1, tail1, count1, queue1_well);
    end
  end

  // Report at the end of the run, and fail where no event was measured
  final begin
    summarize();
    if (!armed || events == 0) begin
      if (!armed)
        $display("latency monitor: rst_n never went low");
      if (events == 0)
        $display("latency monitor: no event measured");
      $display("LATENCY FAIL");
      $fatal(1, "latency monitor failed");
    end else begin
      $display("LATENCY PASS");
    end
  end

endmodule
