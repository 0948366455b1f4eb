// Reset multiplexer cell
module pipit_reset_mux (
  input  logic rst_function_n,
  input  logic rst_test_n,
  input  logic select_test,
  output logic rst_out_n
);

  sg13g2_mux2_2 u_cell (
    .X  (rst_out_n),
    .A0 (rst_function_n),
    .A1 (rst_test_n),
    .S  (select_test)
  );

endmodule
