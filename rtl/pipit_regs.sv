// Register file and soft reset sequencer
module pipit_regs
  import pipit_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_regs,
  input  logic        rst_core_n,
  output logic        regs_request,

  input  logic [6:0]  held_address,
  input  logic [15:0] held_data,
  input  logic        write_toggle,
  input  logic        read_toggle,
  output logic [15:0] read_data,
  output logic        read_ack_toggle,

  output logic [15:0] thresh_high,
  output logic [15:0] thresh_low,
  output logic [3:0]  merge_window,
  output logic [5:0]  min_count,
  output logic [7:0]  gain [NUM_WIDTHS],

  input  logic        sweep_active,
  input  logic        synced,
  input  logic [15:0] dropped,
  input  logic [15:0] frame_errors,
  input  logic [15:0] event_drops0,
  input  logic [15:0] event_drops1,
  output logic        dropped_clear,
  output logic        frame_errors_clear,
  output logic        drops0_clear,
  output logic        drops1_clear,

  input  logic        serial_stopped_synced,
  output logic        stop_request,
  output logic        block_reset,
  output logic        bist_request,
  input  logic        bist_finished,
  input  logic        bist_done,
  input  logic [11:0] bist_fail_map
);

  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_CONTROL       = 7'h01;
  localparam logic [6:0] ADDR_STATUS        = 7'h02;
  localparam logic [6:0] ADDR_THRESH_HIGH   = 7'h03;
  localparam logic [6:0] ADDR_THRESH_LOW    = 7'h04;
  localparam logic [6:0] ADDR_MERGE_WINDOW  = 7'h05;
  localparam logic [6:0] ADDR_WIDTHS        = 7'h06;
  localparam logic [6:0] ADDR_MIN_COUNT     = 7'h07;
  localparam logic [6:0] ADDR_GAIN          = 7'h08;
  localparam logic [6:0] ADDR_DROPPED       = 7'h10;
  localparam logic [6:0] ADDR_FRAME_ERRORS  = 7'h11;
  localparam logic [6:0] ADDR_EVENT_DROPS0  = 7'h12;
  localparam logic [6:0] ADDR_EVENT_DROPS1  = 7'h13;
  localparam logic [6:0] ADDR_BIST_FAIL_MAP = 7'h14;
  localparam logic [15:0] CHIP_ID           = 16'h9D01;
  localparam int DRAIN_CYCLES = 64;
  localparam int RESET_CYCLES = 16;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    DRAIN = 2'd1,
    RESET = 2'd2,
    BIST  = 2'd3
  } sequence_t;

  logic        write_toggle_synced;
  logic        read_toggle_synced;
  logic        write_seen;
  logic        write_pending;
  logic        read_pending;
  logic        pulses_active;
  sequence_t   sequence_state;
  logic [5:0]  sequence_count;
  logic        bist_selected;
  logic        control_write;
  logic        busy;
  logic [15:0] status;
  logic [15:0] read_value;

  // Synchronize the SPI request toggles
  pipit_sync #(
    .WIDTH (2)
  ) u_sync_requests (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in ({write_toggle, read_toggle}),
    .sync_out ({write_toggle_synced, read_toggle_synced})
  );

  assign write_pending = (write_toggle_synced != write_seen);
  assign read_pending = (read_toggle_synced != read_ack_toggle);
  assign pulses_active = dropped_clear || frame_errors_clear || drops0_clear || drops1_clear;

  // Open the clock gate while a request, a clear or a sequence is in progress
  assign regs_request = write_pending || read_pending || pulses_active || (sequence_state != IDLE);

  // Write the configuration registers
  always_ff @(posedge clk_regs or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_seen <= 1'b0;
      thresh_high <= 16'h0100;
      thresh_low <= 16'h0080;
      merge_window <= 4'd2;
      min_count <= 6'd0;
      for (int i = 0; i < NUM_WIDTHS; i++) begin
        gain[i] <= 8'h80;
      end
    end else if (write_pending) begin
      write_seen <= write_toggle_synced;
      case (held_address)
        ADDR_THRESH_HIGH: thresh_high <= held_data;
        ADDR_THRESH_LOW: thresh_low <= held_data;
        ADDR_MERGE_WINDOW: merge_window <= held_data[3:0];
        ADDR_MIN_COUNT: min_count <= held_data[5:0];
        default: begin
        end
      endcase
      for (int i = 0; i < NUM_WIDTHS; i++) begin
        if (held_address == ADDR_GAIN + 7'(i)) begin
          gain[i] <= held_data[7:0];
        end
      end
    end
  end

  // Clear a counter for one cycle after its write
  always_ff @(posedge clk_regs or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dropped_clear <= 1'b0;
      frame_errors_clear <= 1'b0;
      drops0_clear <= 1'b0;
      drops1_clear <= 1'b0;
    end else begin
      dropped_clear <= write_pending && (held_address == ADDR_DROPPED);
      frame_errors_clear <= write_pending && (held_address == ADDR_FRAME_ERRORS);
      drops0_clear <= write_pending && (held_address == ADDR_EVENT_DROPS0);
      drops1_clear <= write_pending && (held_address == ADDR_EVENT_DROPS1);
    end
  end

  // Sequence a soft reset or a BIST run
  assign control_write = write_pending && (held_address == ADDR_CONTROL) && (held_data[1:0] != 2'd0);

  always_ff @(posedge clk_regs or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sequence_state <= IDLE;
      sequence_count <= '0;
      bist_selected <= 1'b0;
      stop_request <= 1'b0;
      block_reset <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      case (sequence_state)
        IDLE: begin
          if (control_write) begin
            sequence_state <= DRAIN;
            sequence_count <= '0;
            bist_selected <= held_data[1];
            stop_request <= 1'b1;
          end
        end
        DRAIN: begin
          sequence_count <= sequence_count + 6'd1;
          if (serial_stopped_synced || (sequence_count == 6'(DRAIN_CYCLES - 1))) begin
            sequence_state <= RESET;
            sequence_count <= '0;
            block_reset <= 1'b1;
          end
        end
        RESET: begin
          sequence_count <= sequence_count + 6'd1;
          if (sequence_count == 6'(RESET_CYCLES - 1)) begin
            if (bist_selected) begin
              sequence_state <= BIST;
              bist_request <= 1'b1;
            end else begin
              sequence_state <= IDLE;
              block_reset <= 1'b0;
              stop_request <= 1'b0;
            end
          end
        end
        BIST: begin
          if (bist_finished) begin
            sequence_state <= IDLE;
            bist_request <= 1'b0;
            block_reset <= 1'b0;
            stop_request <= 1'b0;
          end
        end
        default: begin
          sequence_state <= IDLE;
        end
      endcase
    end
  end

  // Select the read value
  assign busy = (sequence_state != IDLE) || sweep_active;
  assign status = {12'd0, synced, (bist_fail_map != '0), bist_done, busy};

  always_comb begin
    read_value = '0;
    case (held_address)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_STATUS: read_value = status;
      ADDR_THRESH_HIGH: read_value = thresh_high;
      ADDR_THRESH_LOW: read_value = thresh_low;
      ADDR_MERGE_WINDOW: read_value = {12'd0, merge_window};
      ADDR_WIDTHS: read_value = 16'(NUM_WIDTHS);
      ADDR_MIN_COUNT: read_value = {10'd0, min_count};
      ADDR_DROPPED: read_value = dropped;
      ADDR_FRAME_ERRORS: read_value = frame_errors;
      ADDR_EVENT_DROPS0: read_value = event_drops0;
      ADDR_EVENT_DROPS1: read_value = event_drops1;
      ADDR_BIST_FAIL_MAP: read_value = {4'd0, bist_fail_map};
      default: read_value = '0;
    endcase
    for (int i = 0; i < NUM_WIDTHS; i++) begin
      if (held_address == ADDR_GAIN + 7'(i)) begin
        read_value = {8'd0, gain[i]};
      end
    end
  end

  // Answer a read for the SPI slave
  always_ff @(posedge clk_regs or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_data <= '0;
      read_ack_toggle <= 1'b0;
    end else if (read_pending) begin
      read_data <= read_value;
      read_ack_toggle <= read_toggle_synced;
    end
  end

endmodule
