// SPI slave, mode 0
module pipit_spi (
  input  logic        clk_spi_root,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,

  input  logic        clk_core,
  input  logic        rst_core_n,

  output logic [6:0]  held_address,
  output logic [15:0] held_data,
  output logic        write_toggle,
  output logic        read_toggle,
  input  logic [15:0] read_data,
  input  logic        read_ack_toggle
);

  logic        cs_high_synced;
  logic        shift_armed;
  logic        transfer_rst_n;
  logic        shift_rst_n;
  logic [5:0]  edge_count;
  logic [5:0]  edge_number;
  logic [14:0] shift_bits;
  logic        command_read;
  logic        read_ack_synced;
  logic        read_ready;

  // Arm the shift logic once chip select has been high after reset
  pipit_sync u_sync_cs (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (spi_cs_n),
    .sync_out (cs_high_synced)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shift_armed <= 1'b0;
    end else if (cs_high_synced) begin
      shift_armed <= 1'b1;
    end
  end

  // Hold the shift logic in reset between transfers, but not during scan
  // Edges are counted from every chip select, so a transfer is never taken out of step. A transfer that
  // started before the slave was armed is ignored whole, because its command and data are never committed.
  assign transfer_rst_n = rst_n && !spi_cs_n;

  pipit_reset_mux u_shift_bypass (
    .rst_function_n (transfer_rst_n),
    .rst_test_n     (rst_n),
    .select_test    (test_mode),
    .rst_out_n      (shift_rst_n)
  );
  assign spi_miso_enable = !spi_cs_n;

  pipit_sync u_sync_read_ack (
    .clk      (clk_spi_root),
    .rst_n    (rst_n),
    .async_in (read_ack_toggle),
    .sync_out (read_ack_synced)
  );

  assign read_ready = (read_ack_synced == read_toggle);
  assign edge_number = edge_count + 6'd1;

  // Shift in MOSI, shift out the read data from edge 16
  always_ff @(posedge clk_spi_root or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      edge_count <= '0;
      shift_bits <= '0;
      command_read <= 1'b0;
      spi_miso <= 1'b0;
    end else if (edge_count != 6'd32) begin
      edge_count <= edge_number;
      if (edge_number == 6'd8) begin
        command_read <= shift_armed && shift_bits[6];
      end
      if (command_read && (edge_number == 6'd16)) begin
        spi_miso <= read_ready && read_data[15];
        shift_bits <= read_ready ? read_data[14:0] : 15'd0;
      end else if (command_read && (edge_number > 6'd16)) begin
        spi_miso <= shift_bits[14];
        shift_bits <= {shift_bits[13:0], 1'b0};
      end else begin
        shift_bits <= {shift_bits[13:0], spi_mosi};
      end
    end
  end

  // Hold the address, the write data and the request toggles until the next transfer
  always_ff @(posedge clk_spi_root or negedge rst_n) begin
    if (!rst_n) begin
      held_address <= '0;
      held_data <= '0;
      write_toggle <= 1'b0;
      read_toggle <= 1'b0;
    end else begin
      if (shift_armed && (edge_number == 6'd8)) begin
        held_address <= {shift_bits[5:0], spi_mosi};
        read_toggle <= read_toggle ^ shift_bits[6];
      end
      if (shift_armed && !command_read && (edge_number == 6'd24)) begin
        held_data <= {shift_bits[14:0], spi_mosi};
        write_toggle <= !write_toggle;
      end
    end
  end

endmodule
