// Record bank of one lane
module pipit_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic [8:0]  read_address,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic        ext_write,
  input  logic [8:0]  ext_write_address,
  input  logic [63:0] lo_write_data,
  input  logic [63:0] hi_write_data,
  input  logic [31:0] ext_write_data,
  output logic [63:0] lo_read_data,
  output logic [63:0] hi_read_data,
  output logic [31:0] ext_read_data,
  input  logic        bist_en,
  input  logic [2:0]  bist_men,
  input  logic [2:0]  bist_wen,
  input  logic [2:0]  bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic        bist_expect,
  output logic [2:0]  bist_mismatch
);

  logic [8:0] address;
  logic [8:0] ext_address;

  // Select the access address
  assign address = read ? read_address : write_address;
  assign ext_address = read ? read_address : ext_write_address;

  // Samples x1 to x5 and state
  pipit_sram_512x64 u_sram_lo (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (read),
    .write      (write),
    .address    (address),
    .write_data (lo_write_data),
    .read_data  (lo_read_data),
    .bist_en    (bist_en),
    .bist_men   (bist_men[0]),
    .bist_wen   (bist_wen[0]),
    .bist_ren   (bist_ren[0]),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[0])
  );

  // Samples x6 and x7, width, count, area, merged
  pipit_sram_512x64 u_sram_hi (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (read),
    .write      (write),
    .address    (address),
    .write_data (hi_write_data),
    .read_data  (hi_read_data),
    .bist_en    (bist_en),
    .bist_men   (bist_men[1]),
    .bist_wen   (bist_wen[1]),
    .bist_ren   (bist_ren[1]),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[1])
  );

  // First moment and gap count, written two cycles later
  pipit_sram_512x32 u_sram_ext (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (read),
    .write      (ext_write),
    .address    (ext_address),
    .write_data (ext_write_data),
    .read_data  (ext_read_data),
    .bist_en    (bist_en),
    .bist_men   (bist_men[2]),
    .bist_wen   (bist_wen[2]),
    .bist_ren   (bist_ren[2]),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din[31:0]),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[2])
  );

endmodule
