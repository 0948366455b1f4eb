// Record write-back
module pipit_writeback
  import pipit_pkg::*;
(
  input  logic             clk,
  input  logic             sweep,
  input  logic [5:0][11:0] stored,
  input  logic [11:0]      sample,
  input  pulse_record_t    record_next,
  output logic [63:0]      lo_write_data,
  output logic [63:0]      hi_write_data,
  output logic [31:0]      ext_write_data
);

  logic [5:0][11:0] stored_q [3];
  logic [61:0]      lo_q;
  logic [51:0]      hi_q;
  logic [26:0]      ext_q [3];

  // Carry the stored samples to the decision stage
  always_ff @(posedge clk) begin
    stored_q[0] <= stored;
    stored_q[1] <= stored_q[0];
    stored_q[2] <= stored_q[1];
  end

  // Register the 512x64 write data with the window shifted by one sample
  // Both banks share these registers, because only one of them writes in a cycle.
  always_ff @(posedge clk) begin
    if (sweep) begin
      lo_q <= '0;
      hi_q <= '0;
    end else begin
      lo_q <= {record_next.state, stored_q[2][3:0], sample};
      hi_q <= {record_next.merged, record_next.area, record_next.count, record_next.width, stored_q[2][5:4]};
    end
  end

  assign lo_write_data = {2'b00, lo_q};
  assign hi_write_data = {12'h000, hi_q};

  // Move the moment and gap to the middle channel
  always_ff @(posedge clk) begin
    ext_q[0] <= {record_next.gap, record_next.moment};
    ext_q[1] <= ext_q[0];
    if (sweep) begin
      ext_q[2] <= '0;
    end else begin
      ext_q[2] <= ext_q[1];
    end
  end

  assign ext_write_data = {5'b00000, ext_q[2]};

endmodule
