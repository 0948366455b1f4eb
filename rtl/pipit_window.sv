// Sample window and record selection
module pipit_window
  import pipit_pkg::*;
(
  input  logic            clk,
  input  logic            bank,
  input  logic [11:0]     sample,
  input  record_lo_t      even_lo,
  input  record_hi_t      even_hi,
  input  record_ext_t     even_ext,
  input  record_lo_t      odd_lo,
  input  record_hi_t      odd_hi,
  input  record_ext_t     odd_ext,
  output logic [7:0][11:0] window,
  output pulse_record_t   record
);

  record_lo_t  lo;
  record_hi_t  hi;
  record_ext_t ext;

  // Select the bank of this beat
  assign lo = bank ? odd_lo : even_lo;
  assign hi = bank ? odd_hi : even_hi;
  assign ext = bank ? odd_ext : even_ext;

  // Register the window and the record
  // The moment and gap come from the middle channel, so this register is also their transit stage.
  always_ff @(posedge clk) begin
    window <= {hi.samples, lo.samples, sample};
    record.state <= lo.state;
    record.width <= hi.width;
    record.count <= hi.count;
    record.gap <= ext.gap;
    record.area <= hi.area;
    record.moment <= ext.moment;
    record.merged <= hi.merged;
  end

endmodule
