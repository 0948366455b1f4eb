// Clock buffer cell
module pipit_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_8 u_cell (
    .X (clk_out),
    .A (clk_in)
  );

endmodule
