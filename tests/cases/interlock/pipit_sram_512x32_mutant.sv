// 512x32 wrapper with sign-off's mutant 14: !bist_en stuck at 1 in enable_q
module pipit_sram_512x32_mutant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,   // from a register
  output logic [31:0] read_data,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  logic        enable_q;
  logic        read_q;
  logic        write_q;
  logic [8:0]  address_q;
  logic [31:0] data_out;

  // Register the request at the pins
  // The normal port stays disabled while the BIST owns the macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= (read || write);
    end
  end

  // Check that the BIST enable comes only inside the block reset, which already holds the normal port disabled
  assert property (@(posedge clk) !bist_en || !rst_n);

  always_ff @(posedge clk) begin
    read_q <= read;
    write_q <= write;
  end

  always_ff @(posedge clk) begin
    if (read || write) begin
      address_q <= address;
    end
  end

  // Capture read data at the pins
  always_ff @(posedge clk) begin
    read_data <= data_out;
  end

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (data_out),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Compare the captured word with the BIST's expected value at the pins
  assign bist_mismatch = (read_data != {32{bist_expect}});

endmodule
