// Reset synchronizer
module pipit_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic sync_rst_n
);

  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // Bypass in test mode so scan controls the reset from its pin
  pipit_reset_mux u_bypass (
    .rst_function_n (reset_stage2),
    .rst_test_n     (test_rst_n),
    .select_test    (test_mode),
    .rst_out_n      (sync_rst_n)
  );

endmodule
