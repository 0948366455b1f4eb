// Lane clock check

// Hold the counts where the bench can read them
// The lanes take the same beats, sweep and reset, so their clock gates must pass the same edges. The check binds to
// the kit's clock-gate cell by module name and finds the two lane gates by their instance names, since sign-off's
// flat mutated netlist renames every net but keeps the cells' names.
package pipit_lane_clock_pkg;
  bit armed = 1'b0;
  int unsigned gates [2] = '{0, 0};
  longint unsigned edges [2] = '{0, 0};
endpackage

// Count a lane gate's clock edges
module pipit_lane_clock_count (
  input logic gclk
);
  import pipit_lane_clock_pkg::*;
  import pipit_clock_check_pkg::name_has;

  int lane = -1;

  initial begin
    if (name_has($sformatf("%m"), "u_gate_lane0"))
      lane = 0;
    else if (name_has($sformatf("%m"), "u_gate_lane1"))
      lane = 1;
    if (lane >= 0)
      gates[lane]++;
  end

  always @(posedge gclk)
    if (armed && lane >= 0)
      edges[lane]++;
endmodule

bind sg13g2_slgcp_1 pipit_lane_clock_count u_lane_clock_count (.gclk(GCLK));
