// Event output unit
module pipit_output (
  input  logic        clk_core,
  input  logic        test_mode,
  input  logic        rst_block_core_n,
  input  logic        lane0_event_valid,
  input  logic [63:0] lane0_event_data,
  input  logic        lane1_event_valid,
  input  logic [63:0] lane1_event_data,
  input  logic        drops0_clear,
  input  logic        drops1_clear,
  output logic [15:0] event_drops0,
  output logic [15:0] event_drops1,
  input  logic        stop_request,
  output logic        serial_stopped_synced,

  input  logic        clk_link_root,
  input  logic        clk_serial,
  input  logic        rst_block_link_n,
  input  logic        serial_enable,
  output logic        serial_request,
  input  logic        event_hold,
  output logic        event_valid,
  output logic        event_first,
  output logic [15:0] event_data
);

  localparam int QUEUE_DEPTH = 4;

  logic [QUEUE_DEPTH-1:0][63:0] queue0;
  logic [QUEUE_DEPTH-1:0][63:0] queue1;
  logic [1:0]  head0;
  logic [1:0]  tail0;
  logic [2:0]  count0;
  logic [1:0]  head1;
  logic [1:0]  tail1;
  logic [2:0]  count1;
  logic        full0;
  logic        full1;
  logic        enqueue0;
  logic        enqueue1;
  logic        drop0;
  logic        drop1;
  logic        grant0;
  logic        grant1;
  logic        last_grant;
  logic        fifo_full;
  logic        fifo_write;
  logic        clk_queue0;
  logic        clk_queue1;
  logic        clk_fifo_memory;
  logic        events_waiting;
  logic [63:0] fifo_write_data;
  logic [16:0] drops0_sum;
  logic [16:0] drops1_sum;
  logic        drops_enable;
  logic        clk_drops;

  logic        fifo_empty;
  logic        fifo_read;
  logic [63:0] fifo_read_data;
  logic        hold_synced;
  logic        stop_synced;
  logic        serial_stopped;
  logic        can_start;
  logic [1:0]  beat_index;
  logic [47:0] event_shift;

  // Accept an offered event or drop it at a full queue
  assign full0 = (count0 == 3'd4);
  assign full1 = (count1 == 3'd4);
  assign enqueue0 = lane0_event_valid && !full0;
  assign enqueue1 = lane1_event_valid && !full1;
  assign drop0 = lane0_event_valid && full0;
  assign drop1 = lane1_event_valid && full1;

  // Check that a lane drops an event only while its queue holds four entries
  assert property (@(posedge clk_core) !drop0 || count0 == 3'(QUEUE_DEPTH));
  assert property (@(posedge clk_core) !drop1 || count1 == 3'(QUEUE_DEPTH));

  // Grant alternately when both queues hold an event
  assign grant0 = !fifo_full && (count0 != 3'd0) && ((count1 == 3'd0) || last_grant);
  assign grant1 = !fifo_full && (count1 != 3'd0) && ((count0 == 3'd0) || !last_grant);
  assign fifo_write = grant0 || grant1;
  assign fifo_write_data = grant0 ? queue0[head0] : queue1[head1];

  always_ff @(posedge clk_core or negedge rst_block_core_n) begin
    if (!rst_block_core_n) begin
      head0 <= '0;
      tail0 <= '0;
      count0 <= '0;
      head1 <= '0;
      tail1 <= '0;
      count1 <= '0;
      last_grant <= 1'b1;
    end else begin
      if (enqueue0) begin
        tail0 <= tail0 + 2'd1;
      end
      if (grant0) begin
        head0 <= head0 + 2'd1;
      end
      count0 <= count0 + {2'd0, enqueue0} - {2'd0, grant0};
      if (enqueue1) begin
        tail1 <= tail1 + 2'd1;
      end
      if (grant1) begin
        head1 <= head1 + 2'd1;
      end
      count1 <= count1 + {2'd0, enqueue1} - {2'd0, grant1};
      if (fifo_write) begin
        last_grant <= grant1;
      end
    end
  end

  // Gate each queue's storage by its lane's offer, and the FIFO's by waiting events
  pipit_clock_gate u_queue0_gate (
    .clk         (clk_core),
    .enable      (lane0_event_valid),
    .test_enable (test_mode),
    .gated_clk   (clk_queue0)
  );

  pipit_clock_gate u_queue1_gate (
    .clk         (clk_core),
    .enable      (lane1_event_valid),
    .test_enable (test_mode),
    .gated_clk   (clk_queue1)
  );

  assign events_waiting = (count0 != 3'd0) || (count1 != 3'd0);

  pipit_clock_gate u_fifo_gate (
    .clk         (clk_core),
    .enable      (events_waiting),
    .test_enable (test_mode),
    .gated_clk   (clk_fifo_memory)
  );

  // Store queued events, each entry on a clock that runs only for its own writes
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_write0;
    logic entry_write1;
    logic entry_clk0;
    logic entry_clk1;

    assign entry_write0 = enqueue0 && (tail0 == 2'(entry));
    assign entry_write1 = enqueue1 && (tail1 == 2'(entry));

    pipit_clock_gate u_gate0 (
      .clk         (clk_queue0),
      .enable      (entry_write0),
      .test_enable (test_mode),
      .gated_clk   (entry_clk0)
    );

    pipit_clock_gate u_gate1 (
      .clk         (clk_queue1),
      .enable      (entry_write1),
      .test_enable (test_mode),
      .gated_clk   (entry_clk1)
    );

    always_ff @(posedge entry_clk0) begin
      if (entry_write0) begin
        queue0[entry] <= lane0_event_data;
      end
    end

    always_ff @(posedge entry_clk1) begin
      if (entry_write1) begin
        queue1[entry] <= lane1_event_data;
      end
    end
  end

  // Count dropped events, saturating, on a clock that runs only for a drop or a clear
  assign drops0_sum = {1'b0, event_drops0} + {16'd0, drop0};
  assign drops1_sum = {1'b0, event_drops1} + {16'd0, drop1};
  assign drops_enable = drop0 || drop1 || drops0_clear || drops1_clear;

  pipit_clock_gate u_drops_gate (
    .clk         (clk_core),
    .enable      (drops_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_drops)
  );

  always_ff @(posedge clk_drops or negedge rst_block_core_n) begin
    if (!rst_block_core_n) begin
      event_drops0 <= '0;
      event_drops1 <= '0;
    end else begin
      if (drops0_clear) begin
        event_drops0 <= {15'd0, drop0};
      end else if (!drops0_sum[16]) begin
        event_drops0 <= drops0_sum[15:0];
      end
      if (drops1_clear) begin
        event_drops1 <= {15'd0, drop1};
      end else if (!drops1_sum[16]) begin
        event_drops1 <= drops1_sum[15:0];
      end
    end
  end

  pipit_gray_fifo #(
    .WIDTH     (64),
    .ADDR_BITS (2)
  ) u_fifo (
    .test_enable   (test_mode),
    .wr_clk        (clk_core),
    .wr_memory_clk (clk_fifo_memory),
    .wr_rst_n (rst_block_core_n),
    .wr_en    (fifo_write),
    .wr_data  (fifo_write_data),
    .full     (fifo_full),
    .rd_clk   (clk_link_root),
    .rd_rst_n (rst_block_link_n),
    .rd_en    (fifo_read),
    .rd_data  (fifo_read_data),
    .empty    (fifo_empty)
  );

  pipit_sync u_sync_hold (
    .clk      (clk_link_root),
    .rst_n    (rst_block_link_n),
    .async_in (event_hold),
    .sync_out (hold_synced)
  );

  pipit_sync u_sync_stop (
    .clk      (clk_link_root),
    .rst_n    (rst_block_link_n),
    .async_in (stop_request),
    .sync_out (stop_synced)
  );

  // Start an event only after the last beat of the previous one
  assign can_start = !fifo_empty && !hold_synced && !stop_synced && (!event_valid || (beat_index == 2'd3));
  assign fifo_read = serial_enable && can_start;
  assign serial_request = !fifo_empty || event_valid;

  // Serialize four beats per event
  always_ff @(posedge clk_serial or negedge rst_block_link_n) begin
    if (!rst_block_link_n) begin
      event_valid <= 1'b0;
      event_first <= 1'b0;
      beat_index <= '0;
    end else if (fifo_read) begin
      event_valid <= 1'b1;
      event_first <= 1'b1;
      beat_index <= '0;
    end else if (event_valid && (beat_index != 2'd3)) begin
      event_first <= 1'b0;
      beat_index <= beat_index + 2'd1;
    end else begin
      event_valid <= 1'b0;
      event_first <= 1'b0;
    end
  end

  always_ff @(posedge clk_serial) begin
    if (fifo_read) begin
      event_data <= fifo_read_data[63:48];
      event_shift <= fifo_read_data[47:0];
    end else if (event_valid && (beat_index != 2'd3)) begin
      event_data <= event_shift[47:32];
      event_shift <= {event_shift[31:0], 16'd0};
    end
  end

  // Report an idle serializer once new events are stopped
  always_ff @(posedge clk_link_root or negedge rst_block_link_n) begin
    if (!rst_block_link_n) begin
      serial_stopped <= 1'b0;
    end else begin
      serial_stopped <= stop_synced && !event_valid;
    end
  end

  pipit_sync u_sync_stopped (
    .clk      (clk_core),
    .rst_n    (rst_block_core_n),
    .async_in (serial_stopped),
    .sync_out (serial_stopped_synced)
  );

endmodule
