// Model of the 512x64 single-port SRAM
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  pipit_sram_model #(
    .WIDTH        (64),
    .ADDRESS_BITS (9)
  ) u_model (
    .clk           (A_CLK),
    .bist_clk      (A_BIST_CLK),
    .enable        (A_MEN),
    .write         (A_WEN),
    .read          (A_REN),
    .address       (A_ADDR),
    .data_in       (A_DIN),
    .bit_mask      (A_BM),
    .bist_select   (A_BIST_EN),
    .bist_enable   (A_BIST_MEN),
    .bist_write    (A_BIST_WEN),
    .bist_read     (A_BIST_REN),
    .bist_address  (A_BIST_ADDR),
    .bist_data_in  (A_BIST_DIN),
    .bist_bit_mask (A_BIST_BM),
    .data_out      (A_DOUT)
  );

endmodule
