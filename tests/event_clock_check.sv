// Event-register clock check

// Judge one clock-gate cell, if it is one of the four
// Each lane's event register runs on the gated clock of u_event_gate in its decision unit, and the lane's event_valid
// alone drives the enable of its queue gate in the output block (u_queue0_gate, u_queue1_gate). The check binds to
// the kit's clock-gate cell and finds these gates by instance name, since sign-off's flat netlists rename every net
// but keep the cells' names. The lane clock's falling edge judges the rising edge before it: the event register must
// have taken an edge exactly when event_valid was loaded with 1 at that edge. A cycle with the test enable high is
// not judged, because test mode opens every gate.
module pipit_event_clock_watch (
  input logic clk,
  input logic gate,
  input logic gated_clk,
  input logic test_enable
);
  import pipit_event_clock_pkg::*;
  import pipit_clock_check_pkg::name_has;

  int lane = -1;
  bit event_gate = 1'b0;
  bit queue_gate = 1'b0;
  bit gated_edge = 1'b0;

  initial begin
    string name;
    name = $sformatf("%m");
    if (name_has(name, "u_event_gate")) begin
      lane = name_has(name, "u_lane0") ? 0 : name_has(name, "u_lane1") ? 1 : -1;
      event_gate = lane >= 0;
    end else if (name_has(name, "u_queue0_gate")) begin
      lane = 0;
      queue_gate = 1'b1;
    end else if (name_has(name, "u_queue1_gate")) begin
      lane = 1;
      queue_gate = 1'b1;
    end
    if (event_gate)
      event_gates[lane]++;
    if (queue_gate)
      queue_gates[lane]++;
  end

  // Follow the lane's event_valid at its queue gate
  always @(gate)
    if (queue_gate)
      event_valid[lane] = (gate === 1'b1);

  always @(posedge gated_clk)
    if (event_gate)
      gated_edge = 1'b1;

  always @(negedge clk) begin
    if (event_gate && armed) begin
      if (test_enable !== 1'b0) begin
        test_cycles[lane]++;
      end else begin
        cycles[lane]++;
        if (gated_edge)
          edges[lane]++;
        if (event_valid[lane])
          sent[lane]++;
        if (gated_edge && !event_valid[lane]) begin
          faults[lane]++;
          if (faults[lane] <= 5)
            $display("EVENT CLOCK ERROR %0.1f ns: lane %0d event register took a clock edge for no event sent",
                     $realtime, lane);
        end else if (!gated_edge && event_valid[lane]) begin
          faults[lane]++;
          if (faults[lane] <= 5)
            $display("EVENT CLOCK ERROR %0.1f ns: lane %0d event register took no clock edge for an event sent",
                     $realtime, lane);
        end
      end
    end
    gated_edge = 1'b0;
  end
endmodule

bind sg13g2_slgcp_1 pipit_event_clock_watch u_event_clock_watch (
  .clk         (CLK),
  .gate        (GATE),
  .gated_clk   (GCLK),
  .test_enable (SCE)
);
