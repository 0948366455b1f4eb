// Single-port SRAM model with the BIST port rule
module pipit_sram_model #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk,
  input  logic                    bist_clk,
  input  logic                    enable,
  input  logic                    write,
  input  logic                    read,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [WIDTH-1:0]        data_in,
  input  logic [WIDTH-1:0]        bit_mask,
  input  logic                    bist_select,
  input  logic                    bist_enable,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [ADDRESS_BITS-1:0] bist_address,
  input  logic [WIDTH-1:0]        bist_data_in,
  input  logic [WIDTH-1:0]        bist_bit_mask,
  output logic [WIDTH-1:0]        data_out
);

  logic [WIDTH-1:0]        memory [2**ADDRESS_BITS];
  logic                    port_clk;
  logic                    port_enable;
  logic                    port_write;
  logic                    port_read;
  logic [ADDRESS_BITS-1:0] port_address;
  logic [WIDTH-1:0]        port_data;
  logic [WIDTH-1:0]        port_mask;
  logic [WIDTH-1:0]        written;
  logic                    select_last = 1'b0;
  logic                    access_last = 1'b0;
  logic                    changed_last = 1'b0;
  int                      quiet_edges = 0;
  time                     edge_time = 0;
  time                     period = 0;
  time                     select_change_time = 0;
  string                   fault_path;
  int                      fault_bit = -1;

  // Take a stuck-at-0 data bit for one instance from +sram_fault=PATH and +sram_fault_bit=N
  initial begin
    string own_path;
    own_path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_path)) begin
      for (int start = 0; start + fault_path.len() <= own_path.len(); start++) begin
        if (own_path.substr(start, start + fault_path.len() - 1) == fault_path) begin
          if (!$value$plusargs("sram_fault_bit=%d", fault_bit))
            fault_bit = 0;
          $display("SRAM %s: data bit %0d stuck at 0", own_path, fault_bit);
        end
      end
    end
  end

  // Select the port that A_BIST_EN names
  assign port_clk = bist_select ? bist_clk : clk;
  assign port_enable = bist_select ? bist_enable : enable;
  assign port_write = bist_select ? bist_write : write;
  assign port_read = bist_select ? bist_read : read;
  assign port_address = bist_select ? bist_address : address;
  assign port_data = bist_select ? bist_data_in : data_in;
  assign port_mask = bist_select ? bist_bit_mask : bit_mask;
  assign written = (memory[port_address] & ~port_mask) | (port_data & port_mask);

  // Write, read, or write through
  always @(posedge port_clk) begin
    if (port_enable && port_write) begin
      memory[port_address] <= written;
    end
    if (port_enable && port_read) begin
      data_out <= (port_write ? written : memory[port_address]) & ~(WIDTH'(fault_bit >= 0) << fault_bit);
    end
  end

  // Note when A_BIST_EN changes, since rst_n can change it between clock edges
  always @(posedge bist_select or negedge bist_select) begin
    select_change_time = $time;
  end

  // Check that no access falls in the cycle before, at or after a change of A_BIST_EN
  // The check starts once the macro has been idle for four edges, so a power-up state before reset does not count.
  // A change made while the clock pauses for over two periods, and a period or more before the next edge, is left
  // out. Only rst_n makes one: it clears the BIST enables as the lane clock gates close, and the clear sweep after
  // it rewrites every word, so an access that the change cuts short is never read.
  always @(posedge clk) begin
    automatic logic access = enable || bist_enable;
    automatic time gap = $time - edge_time;
    automatic logic paused = (period != 0) && (gap > 2 * period);
    automatic logic settled = paused && ($time - select_change_time >= period);
    automatic logic changed = (bist_select != select_last) && !settled;
    if (quiet_edges >= 4) begin
      if (changed && (access || access_last))
        $error("SRAM %m: access within a cycle of A_BIST_EN changing to %b", bist_select);
      if (changed_last && access)
        $error("SRAM %m: access in the cycle after A_BIST_EN changed to %b", select_last);

      // The banks put reads and writes on opposite phases, so a write-through means that they met
      if (!bist_select && enable && write && read)
        $error("SRAM %m: read and write in one access at address %0d", address);
    end
    if (access || bist_select)
      quiet_edges <= (quiet_edges >= 4) ? quiet_edges : 0;
    else if (quiet_edges < 4)
      quiet_edges <= quiet_edges + 1;
    if (!paused)
      period <= gap;
    edge_time <= $time;
    select_last <= bist_select;
    access_last <= access;
    changed_last <= changed;
  end

endmodule
