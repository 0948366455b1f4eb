// Detector package
package pipit_pkg;

  // Template widths
  localparam int NUM_WIDTHS = 6;

  // Look up a template width, index 0 first, or 0 past the table's end
  function automatic int template_width(input int count, input int index);
    logic [17:0] widths;
    case (count)
      3:       widths = {3'd0, 3'd0, 3'd0, 3'd7, 3'd4, 3'd2};
      4:       widths = {3'd0, 3'd0, 3'd7, 3'd4, 3'd2, 3'd1};
      5:       widths = {3'd0, 3'd7, 3'd5, 3'd3, 3'd2, 3'd1};
      default: widths = {3'd7, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1};
    endcase
    if (index < 0 || index >= count) begin
      return 0;
    end
    return int'(widths[3*index +: 3]);
  endfunction

  // Pulse states
  typedef enum logic [1:0] {
    STATE_IDLE = 2'd0,
    STATE_RISE = 2'd1,
    STATE_FALL = 2'd2,
    STATE_GAP  = 2'd3
  } pulse_state_t;

  // Open-pulse record
  typedef struct packed {
    logic [1:0]  state;
    logic [2:0]  width;
    logic [5:0]  count;
    logic [3:0]  gap;
    logic [17:0] area;
    logic [22:0] moment;
    logic        merged;
  } pulse_record_t;

  // Bank words
  typedef struct packed {
    logic [1:0]  reserved;
    logic [1:0]  state;
    logic [59:0] samples;
  } record_lo_t;

  typedef struct packed {
    logic [11:0] reserved;
    logic        merged;
    logic [17:0] area;
    logic [5:0]  count;
    logic [2:0]  width;
    logic [23:0] samples;
  } record_hi_t;

  typedef struct packed {
    logic [4:0]  reserved;
    logic [3:0]  gap;
    logic [22:0] moment;
  } record_ext_t;

  // Event word, bit 63 first
  typedef struct packed {
    logic [10:0] well;
    logic [2:0]  width;
    logic [5:0]  count;
    logic        split;
    logic        forced;
    logic        merged;
    logic [17:0] area;
    logic [22:0] moment;
  } event_t;

endpackage
