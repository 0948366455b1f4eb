// Input FIFO and BIST probes

// Hold the input FIFO's word-gate counts where the bench can read them
// Every write of the input FIFO clocks exactly one of its word gates, so a link cycle whose edge passes no word gate
// wrote no word. The probes bind to the kit's clock-gate cell and to the SRAM macro models by module name and find
// their instances by name, since sign-off's flat mutated netlist renames every net but keeps the cells' names.
package pipit_input_probe_pkg;
  int unsigned word_gates = 0;
  int unsigned cycle_edges = 0;

  // Give the word-gate edges since the last call, and start the next link cycle
  function automatic int unsigned take_cycle_edges();
    int unsigned edges;
    edges = cycle_edges;
    cycle_edges = 0;
    return edges;
  endfunction
endpackage

// Hold the BIST clock and macro counts where the bench can read them
package pipit_bist_probe_pkg;
  int unsigned bist_gates = 0;
  longint unsigned bist_edges = 0;
  int unsigned macros = 0;
  int unsigned macros_selected = 0;
  int unsigned macros_accessed = 0;
  int last_address = -1;
endpackage

// Count the clock edges of the input FIFO's word gates and of the BIST gate
// The output unit's FIFO has word gates of the same name, so the input unit's are picked by their full path.
module pipit_extra_gate_probe (
  input logic gclk
);
  import pipit_clock_check_pkg::name_has;

  bit word_gate = 1'b0;
  bit bist_gate = 1'b0;

  initial begin
    word_gate = name_has($sformatf("%m"), "u_input.u_fifo.g_word");
    bist_gate = name_has($sformatf("%m"), "u_clocks.u_gate_bist");
    if (word_gate)
      pipit_input_probe_pkg::word_gates++;
    if (bist_gate)
      pipit_bist_probe_pkg::bist_gates++;
  end

  always @(posedge gclk) begin
    if (word_gate)
      pipit_input_probe_pkg::cycle_edges++;
    if (bist_gate)
      pipit_bist_probe_pkg::bist_edges++;
  end
endmodule

// Follow a macro's BIST select and BIST accesses
// The access pins are sampled at the falling edge of the BIST clock, half a cycle away from the edges that change them.
module pipit_bist_macro_probe (
  input logic       bist_clk,
  input logic       bist_select,
  input logic       bist_enable,
  input logic [8:0] bist_address
);
  import pipit_bist_probe_pkg::*;

  bit selected = 1'b0;
  bit accessed = 1'b0;

  initial
    macros++;

  // Keep the count of macros with A_BIST_EN high
  always @(bist_select) begin
    if ((bist_select === 1'b1) != selected) begin
      selected = (bist_select === 1'b1);
      if (selected)
        macros_selected++;
      else
        macros_selected--;
    end
  end

  // Keep the count of macros that took a BIST access in their last cycle
  always @(negedge bist_clk) begin
    if ((bist_select === 1'b1 && bist_enable === 1'b1) != accessed) begin
      accessed = !accessed;
      if (accessed)
        macros_accessed++;
      else
        macros_accessed--;
    end
    if (accessed)
      last_address = int'(bist_address);
  end
endmodule

bind sg13g2_slgcp_1 pipit_extra_gate_probe u_extra_gate_probe (.gclk(GCLK));

bind RM_IHPSG13_1P_512x64_c2_bm_bist pipit_bist_macro_probe u_bist_probe (
  .bist_clk     (A_BIST_CLK),
  .bist_select  (A_BIST_EN),
  .bist_enable  (A_BIST_MEN),
  .bist_address (A_BIST_ADDR)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist pipit_bist_macro_probe u_bist_probe (
  .bist_clk     (A_BIST_CLK),
  .bist_select  (A_BIST_EN),
  .bist_enable  (A_BIST_MEN),
  .bist_address (A_BIST_ADDR)
);
