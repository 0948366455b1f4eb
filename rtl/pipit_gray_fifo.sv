// Dual-clock FIFO with Gray pointers
module pipit_gray_fifo #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 4
) (
  input  logic             test_enable,
  input  logic             wr_clk,
  input  logic             wr_memory_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             empty
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] memory;
  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] wr_gray_next;
  logic [ADDR_BITS:0] rd_gray_synced;
  logic               full_next;
  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] rd_gray_next;
  logic [ADDR_BITS:0] wr_gray_synced;
  logic               empty_next;
  logic               write_accept;
  logic               read_accept;

  // Advance the write pointer
  assign write_accept = wr_en && !full;
  assign wr_bin_next = wr_bin + {{ADDR_BITS{1'b0}}, write_accept};
  assign wr_gray_next = (wr_bin_next >> 1) ^ wr_bin_next;

  // Compare with the read pointer, top two bits inverted
  assign full_next = (wr_gray_next == {~rd_gray_synced[ADDR_BITS:ADDR_BITS-1], rd_gray_synced[ADDR_BITS-2:0]});

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      full <= 1'b0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
      full <= full_next;
    end
  end

  // Store the word, each on a clock that runs only for its own writes
  // The storage clock already stops while no word arrives. Under a full load it runs every cycle, so every word
  // gets a gate of its own behind it.
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic word_write;
    logic word_clk;

    assign word_write = write_accept && (wr_bin[ADDR_BITS-1:0] == ADDR_BITS'(word));

    pipit_clock_gate u_gate (
      .clk         (wr_memory_clk),
      .enable      (word_write),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (word_write) begin
        memory[word] <= wr_data;
      end
    end
  end

  pipit_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_sync_rd_gray (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .async_in (rd_gray),
    .sync_out (rd_gray_synced)
  );

  // Advance the read pointer
  assign read_accept = rd_en && !empty;
  assign rd_bin_next = rd_bin + {{ADDR_BITS{1'b0}}, read_accept};
  assign rd_gray_next = (rd_bin_next >> 1) ^ rd_bin_next;
  assign empty_next = (rd_gray_next == wr_gray_synced);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      empty <= 1'b1;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
      empty <= empty_next;
    end
  end

  pipit_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_sync_wr_gray (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .async_in (wr_gray),
    .sync_out (wr_gray_synced)
  );

  assign rd_data = memory[rd_bin[ADDR_BITS-1:0]];

endmodule
