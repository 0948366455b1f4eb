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
  localparam int FRAME_COUNT_BITS = 2;
  localparam int WORD_BITS = 2 + 24 + 2 * LOST_BITS + FRAME_COUNT_BITS;

  typedef enum logic [1:0] {
    HUNT  = 2'd0,
    RUN   = 2'd1,
    DRAIN = 2'd2
  } state_t;

  logic                 capture_valid;
  logic                 capture_frame;
  logic [23:0]          capture_data;
  logic [LOST_BITS-1:0] lost_before;
  logic [FRAME_COUNT_BITS-1:0] lost_frames;
  logic [LOST_BITS:0]   lost_folded;
  logic [LOST_BITS-1:0] lost_tail;
  logic                 lost_pending;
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
  logic [LOST_BITS-1:0] word_before;
  logic [FRAME_COUNT_BITS-1:0] word_frames;
  logic [LOST_BITS-1:0] word_tail;
  logic                 lost_taken;
  logic                 keep_lost;
  logic                 take_word;
  logic [LOST_BITS-1:0] refused_before;
  logic [FRAME_COUNT_BITS-1:0] refused_frames;
  logic [LOST_BITS-1:0] refused_tail;
  logic                 frame_refused;
  logic [10:0]          advanced_beat;
  logic [9:0]           expected_beat;
  logic [9:0]           word_number;
  logic [2:0]           refused_errors;
  logic [6:0]           refused_count;
  state_t               state;
  state_t               state_next;
  logic [9:0]           next_beat;
  logic                 load;
  logic [9:0]           load_beat;
  logic                 count_lost;
  logic                 drop_beat;
  logic [2:0]           frame_error;
  logic                 resume;
  logic [9:0]           resume_beat;
  logic                 lanes_empty;
  logic [7:0]           drop_samples;
  logic [2:0]           frame_error_count;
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

  // Count beats refused at a full FIFO and send the counts with the next word
  // A refused frame start still starts a frame, so the word also carries how many frame starts were refused and the
  // refused beats from the last of them on. A later refused frame start moves the beats counted since the one before
  // it into the count ahead of the first, which then no longer decides whether the first was a frame error.
  assign lost_pending = (lost_before != '0) || (lost_frames != '0);
  assign fifo_write = capture_valid || lost_pending;
  assign fifo_write_word = {capture_valid, capture_frame && capture_valid, capture_data, lost_before, lost_frames,
                            lost_tail};
  assign lost_folded = {1'b0, lost_before} + {1'b0, lost_tail};

  always_ff @(posedge clk_link_root or negedge rst_block_link_n) begin
    if (!rst_block_link_n) begin
      lost_before <= '0;
      lost_frames <= '0;
      lost_tail <= '0;
    end else if (!fifo_full) begin
      lost_before <= '0;
      lost_frames <= '0;
      lost_tail <= '0;
    end else if (capture_valid && capture_frame) begin
      if (lost_frames != '1) begin
        lost_frames <= lost_frames + 1'b1;
      end
      if (lost_frames != '0) begin
        lost_before <= lost_folded[LOST_BITS] ? '1 : lost_folded[LOST_BITS-1:0];
      end
      lost_tail <= LOST_BITS'(1);
    end else if (capture_valid && (lost_frames == '0)) begin
      if (lost_before != '1) begin
        lost_before <= lost_before + 1'b1;
      end
    end else if (capture_valid) begin
      if (lost_tail != '1) begin
        lost_tail <= lost_tail + 1'b1;
      end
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
  assign word_data = fifo_read_word[WORD_BITS-3:WORD_BITS-26];
  assign word_before = fifo_read_word[2*LOST_BITS+FRAME_COUNT_BITS-1:LOST_BITS+FRAME_COUNT_BITS];
  assign word_frames = fifo_read_word[LOST_BITS+FRAME_COUNT_BITS-1:LOST_BITS];
  assign word_tail = fifo_read_word[LOST_BITS-1:0];
  assign lanes_empty = !issue_valid && !lane0_busy && !lane1_busy;

  // Take the refused beats ahead of the head word
  // A word that waits at the head for the lanes has its refused beats counted already.
  assign refused_before = lost_taken ? '0 : word_before;
  assign refused_frames = lost_taken ? '0 : word_frames;
  assign refused_tail = lost_taken ? '0 : word_tail;
  assign frame_refused = (refused_frames != '0);

  // Number the refused beats on from the next expected beat; past beat 1023 the frame has ended
  assign advanced_beat = {1'b0, next_beat} + {5'd0, refused_before};
  assign expected_beat = ((next_beat == '0) || advanced_beat[10]) ? 10'd0 : advanced_beat[9:0];

  // Count the refused frame starts that were frame errors, and the refused beats that DROPPED counts
  // Before the first frame start after a sweep, refused beats are discarded and not counted.
  always_comb begin
    refused_errors = 3'd0;
    if (frame_refused) begin
      refused_errors = {1'b0, refused_frames} - 3'd1;
      if (synced && (expected_beat != '0)) begin
        refused_errors = refused_errors + 3'd1;
      end
    end
  end

  assign refused_count = (synced ? {1'b0, refused_before} : 7'd0) + (frame_refused ? {1'b0, refused_tail} : 7'd0);
  assign word_number = frame_refused ? {4'd0, word_tail} : expected_beat;

  // Apply the frame rules to the word at the FIFO head
  always_comb begin
    state_next = state;
    fifo_read = 1'b0;
    load = 1'b0;
    load_beat = word_number;
    count_lost = 1'b0;
    drop_beat = 1'b0;
    frame_error = 3'd0;
    resume = 1'b0;
    resume_beat = word_number;
    keep_lost = 1'b0;
    take_word = 1'b0;
    case (state)
      HUNT: begin
        if (!fifo_empty) begin
          if (sweep_active || (!frame_refused && (!word_beat || !word_frame))) begin
            fifo_read = 1'b1;
          end else if (frame_refused) begin
            take_word = 1'b1;
          end else if (phase) begin
            fifo_read = 1'b1;
            load = 1'b1;
            load_beat = '0;
            state_next = RUN;
          end
        end
      end
      RUN: begin
        take_word = !fifo_empty;
      end
      DRAIN: begin
        if (lanes_empty) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = HUNT;
      end
    endcase

    // Take the word into the frame, or wait at the head for the lanes after a frame error
    if (take_word) begin
      if (!word_beat) begin
        fifo_read = 1'b1;
        count_lost = 1'b1;
        frame_error = refused_errors;
        resume = 1'b1;
        state_next = (refused_errors != '0) ? DRAIN : RUN;
      end else if (word_frame && ((word_number != '0) || (refused_errors != '0))) begin
        count_lost = 1'b1;
        frame_error = refused_errors + ((word_number != '0) ? 3'd1 : 3'd0);
        resume = 1'b1;
        resume_beat = '0;
        keep_lost = 1'b1;
        state_next = DRAIN;
      end else if (!word_frame && (word_number == '0)) begin
        fifo_read = 1'b1;
        count_lost = 1'b1;
        drop_beat = 1'b1;
        resume = 1'b1;
        state_next = RUN;
      end else if (refused_errors != '0) begin
        count_lost = 1'b1;
        frame_error = refused_errors;
        resume = 1'b1;
        keep_lost = 1'b1;
        state_next = DRAIN;
      end else if (phase != word_number[0]) begin
        fifo_read = 1'b1;
        count_lost = 1'b1;
        load = 1'b1;
        state_next = RUN;
      end
    end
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
      lost_taken <= 1'b0;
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
      end else if (resume) begin
        next_beat <= resume_beat;
      end
      if (fifo_read) begin
        lost_taken <= 1'b0;
      end else if (keep_lost) begin
        lost_taken <= 1'b1;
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
  assign counters_enable = (drop_samples != '0) || (frame_error_count != '0) || dropped_clear || frame_errors_clear;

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
      frame_error_count <= '0;
    end else begin
      drop_samples <= (count_lost ? {refused_count, 1'b0} : 8'd0) + (drop_beat ? 8'd2 : 8'd0);
      frame_error_count <= frame_error;
    end
  end

  // Accumulate the counters, saturating
  assign dropped_sum = {1'b0, dropped} + {9'd0, drop_samples};
  assign frame_errors_sum = {1'b0, frame_errors} + {14'd0, frame_error_count};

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
        frame_errors <= {13'd0, frame_error_count};
      end else if (!frame_errors_sum[16]) begin
        frame_errors <= frame_errors_sum[15:0];
      end
    end
  end

endmodule
