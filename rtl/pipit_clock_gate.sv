// Clock gate cell
module pipit_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

  // Check that the gated clock rises only with its source clock
  // An immediate check, because a sampled one would see the source clock's value from before the edge.
  always @(posedge gated_clk) begin
    assert (clk !== 1'b0);
  end

endmodule
