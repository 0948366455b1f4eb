// Drop-counter clock check

// Hold the count where the bench can read it
// The check binds to the kit's clock-gate cell by module name and finds the drop counters' gate by its instance
// name, since sign-off's flat mutated netlist renames every net but keeps the cells' names.
package pipit_drops_clock_pkg;
  bit armed = 1'b0;
  int unsigned gates = 0;
  longint unsigned edges = 0;
endpackage

// Count the drop counters' gated clock edges
module pipit_drops_clock_count (
  input logic gclk
);
  import pipit_drops_clock_pkg::*;
  import pipit_clock_check_pkg::name_has;

  bit counted = 1'b0;

  initial begin
    counted = name_has($sformatf("%m"), "u_drops_gate");
    if (counted)
      gates++;
  end

  always @(posedge gclk)
    if (armed && counted)
      edges++;
endmodule

bind sg13g2_slgcp_1 pipit_drops_clock_count u_drops_clock_count (.gclk(GCLK));
