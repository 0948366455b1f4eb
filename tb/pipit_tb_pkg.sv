// Testbench constants and event helpers
`timescale 1ns / 1ps

package pipit_tb_pkg;

  // Register addresses
  localparam logic [6:0] REG_ID            = 7'h00;
  localparam logic [6:0] REG_CONTROL       = 7'h01;
  localparam logic [6:0] REG_STATUS        = 7'h02;
  localparam logic [6:0] REG_THRESH_HIGH   = 7'h03;
  localparam logic [6:0] REG_THRESH_LOW    = 7'h04;
  localparam logic [6:0] REG_MERGE_WINDOW  = 7'h05;
  localparam logic [6:0] REG_WIDTHS        = 7'h06;
  localparam logic [6:0] REG_GAIN          = 7'h08;
  localparam logic [6:0] REG_DROPPED       = 7'h10;
  localparam logic [6:0] REG_FRAME_ERRORS  = 7'h11;
  localparam logic [6:0] REG_EVENT_DROPS0  = 7'h12;
  localparam logic [6:0] REG_EVENT_DROPS1  = 7'h13;
  localparam logic [6:0] REG_BIST_FAIL_MAP = 7'h14;

  localparam logic [15:0] ID_VALUE = 16'h9D01;

  // STATUS bits
  localparam int STATUS_BUSY      = 0;
  localparam int STATUS_BIST_DONE = 1;
  localparam int STATUS_BIST_FAIL = 2;
  localparam int STATUS_SYNCED    = 3;

  // Program operations, as the case generator writes them
  localparam logic [3:0] OP_BEAT         = 4'h0;
  localparam logic [3:0] OP_IDLE         = 4'h1;
  localparam logic [3:0] OP_RESET        = 4'h2;
  localparam logic [3:0] OP_SOFT_RESET   = 4'h3;
  localparam logic [3:0] OP_BIST         = 4'h4;
  localparam logic [3:0] OP_WAIT_READY   = 4'h5;
  localparam logic [3:0] OP_SENSOR_CLOCK = 4'h6;
  localparam logic [3:0] OP_WRITE        = 4'h7;
  localparam logic [3:0] OP_HOLD         = 4'h8;
  localparam logic [3:0] OP_EXPECT       = 4'h9;
  localparam logic [3:0] OP_MARK         = 4'hA;
  localparam logic [3:0] OP_PATTERN      = 4'hB;
  localparam logic [3:0] OP_ZEROS        = 4'hC;
  localparam logic [3:0] OP_END          = 4'hF;

  localparam int MARK_DROPPED_BEFORE     = 0;
  localparam int MARK_WINDOW_START       = 1;
  localparam int MARK_WINDOW_END         = 2;
  localparam int MARK_IDLE_START         = 3;
  localparam int MARK_IDLE_END           = 4;
  localparam int MARK_ALTERNATION_START  = 5;
  localparam int MARK_ALTERNATION_END    = 6;
  localparam int MARK_HOLD_BURST         = 7;

  localparam int MODE_EXACT       = 0;
  localparam int MODE_SUBSEQUENCE = 1;

  localparam int BEATS_PER_FRAME = 1024;

  // Reset values of the read-write registers
  function automatic logic [15:0] reset_value(logic [6:0] address, int num_widths);
    case (address)
      REG_ID:           return ID_VALUE;
      REG_THRESH_HIGH:  return 16'h0100;
      REG_THRESH_LOW:   return 16'h0080;
      REG_MERGE_WINDOW: return 16'h0002;
      REG_WIDTHS:       return 16'(num_widths);
      default: begin
        if (address >= REG_GAIN && address < REG_GAIN + 7'(num_widths))
          return 16'h0080;
        return 16'h0000;
      end
    endcase
  endfunction

  // Bits that a write can change
  function automatic logic [15:0] writable_mask(logic [6:0] address, int num_widths);
    case (address)
      REG_THRESH_HIGH:  return 16'hFFFF;
      REG_THRESH_LOW:   return 16'hFFFF;
      REG_MERGE_WINDOW: return 16'h000F;
      default: begin
        if (address >= REG_GAIN && address < REG_GAIN + 7'(num_widths))
          return 16'h00FF;
        return 16'h0000;
      end
    endcase
  endfunction

  function automatic int event_lane(logic [63:0] word);
    return int'(word[53]);
  endfunction

  function automatic string describe(logic [63:0] word);
    return $sformatf("%016h (well %0d width %0d count %0d split %0b forced %0b merged %0b area %0d moment %0d)",
                     word, word[63:53], word[52:50], word[49:44], word[43], word[42], word[41],
                     $signed(word[40:23]), $signed(word[22:0]));
  endfunction

  // Power-virus frame: full-scale samples of alternating sign
  function automatic logic [23:0] pattern_beat(int pattern, int parity, int beat);
    int step;
    logic [11:0] lane0;
    logic [11:0] lane1;
    step = (pattern == 0) ? beat : beat >> 1;
    if (((step + parity) & 1) != 0) begin
      lane0 = 12'h800;
      lane1 = 12'h7FF;
    end else begin
      lane0 = 12'h7FF;
      lane1 = 12'h800;
    end
    return {lane1, lane0};
  endfunction

endpackage
