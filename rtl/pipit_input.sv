// Sensor input unit
module pipit_input (
  input  logic        clk_link_root,
  input  logic        test_mode,
  input  logic        rst_block_link_n,
  input  logic        sensor_valid,
  input  logic        sensor_frame,
  input  logic [23:0] sensor_data,

  input  logic        clk_core,
  input  logic        rst_block_core_n,
  input  logic        lane0_busy,
  input  logic        lane1_busy,
  output logic        phase,
  output logic        issue_valid,
  output logic [9:0]  issue_beat,
  output logic [11:0] issue_sample0,
  output logic [11:0] issue_sample1,
  output logic        sweep_active,
  output logic [8:0]  sweep_addr,
  output logic        lane_request,
  output logic        synced,
  input  logic        dropped_clear,
  input  logic        frame_errors_clear,
  output logic [15:0] dropped,
  output logic [15:0] frame_errors
);

  localparam int LOST_BITS = 6;
  localparam int WORD_BITS = 2 + 24 + LOST_BITS;

  typedef enum logic [1:0] {
    HUNT  = 2'd0,
    RUN   = 2'd1,
    DRAIN = 2'd2
  } state_t;

  logic                 capture_valid;
  logic                 capture_frame;
  logic [23:0]          capture_data;
  logic [LOST_BITS-1:0] lost_beats;
  logic                 fifo_full;
  logic                 fifo_write;
  logic                 clk_fifo_memory;
  logic [WORD_BITS-1:0] fifo_write_word;

  logic                 fifo_empty;
  logic                 fifo_read;
  logic [WORD_BITS-1:0] fifo_read_word;
  logic                 word_beat;
  logic                 word_frame;
  logic [23:0]          word_data;
  logic [LOST_BITS-1:0] word_lost;
  state_t               state;
  state_t               state_next;
  logic [9:0]           next_beat;
  logic                 load;
  logic [9:0]           load_beat;
  logic                 count_lost;
  logic                 drop_beat;
  logic                 frame_error;
  logic                 lanes_empty;
  logic [7:0]           drop_samples;
  logic                 frame_error_pulse;
  logic [16:0]          dropped_sum;
  logic [16:0]          frame_errors_sum;
  logic                 counters_enable;
  logic                 clk_counters;

  // Capture the sensor bus at the pads
  always_ff @(posedge clk_link_root or negedge rst_block_link_n) begin
    if (!rst_block_link_n) begin
      capture_valid <= 1'b0;
      capture_frame <= 1'b0;
    end else begin
      capture_valid <= sensor_valid;
      capture_frame <= sensor_frame;
    end
  end

  always_ff @(posedge clk_link_root) begin
    capture_data <= sensor_data;
  end

  // Count beats lost at a full FIFO and send the count with the next word
  assign fifo_write = capture_valid || (lost_beats != '0);
  assign fifo_write_word = {capture_valid, capture_frame && capture_valid, capture_data, lost_beats};

  always_ff @(posedge clk_link_root or negedge rst_block_link_n) begin
    if (!rst_block_link_n) begin
      lost_beats <= '0;
    end else if (!fifo_full) begin
      lost_beats <= '0;
    end else if (capture_valid && (lost_beats != '1)) begin
      lost_beats <= lost_beats + 1'b1;
    end
  end

  // Gate the FIFO storage while no beat arrives, as when the sensor pauses
  pipit_clock_gate u_fifo_gate (
    .clk         (clk_link_root),
    .enable      (fifo_write),
    .test_enable (test_mode),
    .gated_clk   (clk_fifo_memory)
  );

  pipit_gray_fifo #(
    .WIDTH     (WORD_BITS),
    .ADDR_BITS (4)
  ) u_fifo (
    .test_enable   (test_mode),
    .wr_clk        (clk_link_root),
    .wr_memory_clk (clk_fifo_memory),
    .wr_rst_n (rst_block_link_n),
    .wr_en    (fifo_write),
    .wr_data  (fifo_write_word),
    .full     (fifo_full),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_block_core_n),
    .rd_en    (fifo_read),
    .rd_data  (fifo_read_word),
    .empty    (fifo_empty)
  );

  assign word_beat = fifo_read_word[WORD_BITS-1];
  assign word_frame = fifo_read_word[WORD_BITS-2];
  assign word_data = fifo_read_word[WORD_BITS-3:LOST_BITS];
  assign word_lost = fifo_read_word[LOST_BITS-1:0];
  assign lanes_empty = !issue_valid && !lane0_busy && !lane1_busy;

  // Apply the frame rules to the word at the FIFO head
  always_comb begin
    state_next = state;
    fifo_read = 1'b0;
    load = 1'b0;
    load_beat = next_beat;
    count_lost = 1'b0;
    drop_beat = 1'b0;
    frame_error = 1'b0;
    case (state)
      HUNT: begin
        if (!fifo_empty) begin
          if (sweep_active || !word_beat || !word_frame) begin
            fifo_read = 1'b1;
          end else if (phase) begin
            fifo_read = 1'b1;
            load = 1'b1;
            load_beat = '0;
            state_next = RUN;
          end
        end
      end
      RUN: begin
        if (!fifo_empty) begin
          if (!word_beat) begin
            fifo_read = 1'b1;
            count_lost = 1'b1;
          end else if (word_frame && (next_beat != '0)) begin
            frame_error = 1'b1;
            state_next = DRAIN;
          end else if (!word_frame && (next_beat == '0)) begin
            fifo_read = 1'b1;
            count_lost = 1'b1;
            drop_beat = 1'b1;
          end else if (phase != next_beat[0]) begin
            fifo_read = 1'b1;
            count_lost = 1'b1;
            load = 1'b1;
          end
        end
      end
      DRAIN: begin
        if (lanes_empty && phase) begin
          fifo_read = 1'b1;
          count_lost = 1'b1;
          load = 1'b1;
          load_beat = '0;
          state_next = RUN;
        end
      end
      default: begin
        state_next = HUNT;
      end
    endcase
  end

  assign lane_request = load || issue_valid || sweep_active;
  assign synced = (state != HUNT);

  // Sweep, phase, frame state and the issue register
  always_ff @(posedge clk_core or negedge rst_block_core_n) begin
    if (!rst_block_core_n) begin
      state <= HUNT;
      sweep_active <= 1'b1;
      sweep_addr <= '0;
      phase <= 1'b0;
      next_beat <= '0;
      issue_valid <= 1'b0;
      issue_beat <= '0;
    end else begin
      state <= state_next;
      phase <= !phase;
      if (sweep_active) begin
        sweep_addr <= sweep_addr + 9'd1;
      end
      if (sweep_active && (sweep_addr == 9'd511)) begin
        sweep_active <= 1'b0;
      end
      issue_valid <= load;
      if (load) begin
        issue_beat <= load_beat;
        next_beat <= load_beat + 10'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      issue_sample0 <= word_data[11:0];
      issue_sample1 <= word_data[23:12];
    end
  end

  // Gate the counters, which change only on a registered increment or a clear
  // The enable takes the registered increments alone, since the increments' own inputs come from the FIFO word.
  assign counters_enable = (drop_samples != '0) || frame_error_pulse || dropped_clear || frame_errors_clear;

  pipit_clock_gate u_counters_gate (
    .clk         (clk_core),
    .enable      (counters_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_counters)
  );

  // Register the counter increments
  always_ff @(posedge clk_core or negedge rst_block_core_n) begin
    if (!rst_block_core_n) begin
      drop_samples <= '0;
      frame_error_pulse <= 1'b0;
    end else begin
      drop_samples <= (count_lost ? {1'b0, word_lost, 1'b0} : 8'd0) + (drop_beat ? 8'd2 : 8'd0);
      frame_error_pulse <= frame_error;
    end
  end

  // Accumulate the counters, saturating
  assign dropped_sum = {1'b0, dropped} + {9'd0, drop_samples};
  assign frame_errors_sum = {1'b0, frame_errors} + {16'd0, frame_error_pulse};

  always_ff @(posedge clk_counters or negedge rst_block_core_n) begin
    if (!rst_block_core_n) begin
      dropped <= '0;
      frame_errors <= '0;
    end else begin
      if (dropped_clear) begin
        dropped <= {8'd0, drop_samples};
      end else if (dropped_sum[16]) begin
        dropped <= 16'hFFFF;
      end else begin
        dropped <= dropped_sum[15:0];
      end
      if (frame_errors_clear) begin
        frame_errors <= {15'd0, frame_error_pulse};
      end else if (!frame_errors_sum[16]) begin
        frame_errors <= frame_errors_sum[15:0];
      end
    end
  end

endmodule
