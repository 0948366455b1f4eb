// Memory BIST, March C-
module pipit_bist (
  input  logic        clk_bist,
  input  logic        rst_core_n,
  input  logic        bist_request,
  output logic        bist_active,
  output logic        bist_finished,
  output logic        bist_done,
  output logic [11:0] bist_fail_map,

  output logic        bist_en,
  output logic [5:0]  bist_men,
  output logic [5:0]  bist_wen,
  output logic [5:0]  bist_ren,
  output logic [8:0]  bist_addr,
  output logic [63:0] bist_din,
  output logic        bist_expect,
  input  logic [5:0]  lane0_mismatch,
  input  logic [5:0]  lane1_mismatch
);

  localparam int MACROS = 12;

  typedef enum logic [2:0] {
    IDLE      = 3'd0,
    GUARD_IN  = 3'd1,
    MARCH     = 3'd2,
    GUARD_OUT = 3'd3,
    DISABLE   = 3'd4,
    FINISH    = 3'd5
  } state_t;

  state_t      state;
  logic [1:0]  guard_count;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        step;
  logic        element_down;
  logic        element_single;
  logic        op_read;
  logic        op_write;
  logic        op_value;
  logic        address_last;
  logic        element_last;
  logic        access_enable;
  logic        write_enable;
  logic        read_enable;
  logic        data_value;
  logic        check_stage1;
  logic        check_stage2;
  logic        expect_stage1;
  logic        expect_stage2;
  logic [MACROS-1:0] mismatch;

  // Decode the March C- element: w0, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_single = (element == 3'd0);
  assign op_read = (element != 3'd0) && !step;
  assign op_write = (element == 3'd0) || ((element != 3'd5) && step);
  assign op_value = step ? element[0] : (element == 3'd2) || (element == 3'd4);
  assign address_last = element_down ? (address == 9'd0) : (address == 9'd511);
  assign element_last = (element == 3'd5);

  always_ff @(posedge clk_bist or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      guard_count <= '0;
      element <= '0;
      address <= '0;
      step <= 1'b0;
      bist_en <= 1'b0;
      bist_finished <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_request) begin
            state <= GUARD_IN;
            guard_count <= '0;
            bist_en <= 1'b1;
            bist_done <= 1'b0;
          end
        end
        GUARD_IN: begin
          guard_count <= guard_count + 2'd1;
          if (guard_count == 2'd1) begin
            state <= MARCH;
            element <= '0;
            address <= '0;
            step <= 1'b0;
          end
        end
        MARCH: begin
          step <= !step && !element_single;
          if (step || element_single) begin
            if (!address_last) begin
              address <= element_down ? address - 9'd1 : address + 9'd1;
            end else if (!element_last) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
            end else begin
              state <= GUARD_OUT;
              guard_count <= '0;
            end
          end
        end
        GUARD_OUT: begin
          guard_count <= guard_count + 2'd1;
          if (guard_count == 2'd3) begin
            state <= DISABLE;
            guard_count <= '0;
            bist_en <= 1'b0;
          end
        end
        DISABLE: begin
          guard_count <= guard_count + 2'd1;
          if (guard_count == 2'd1) begin
            state <= FINISH;
            bist_finished <= 1'b1;
            bist_done <= 1'b1;
          end
        end
        FINISH: begin
          if (!bist_request) begin
            state <= IDLE;
            bist_finished <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_active = (state != IDLE);

  // Register the macro BIST inputs
  always_ff @(posedge clk_bist or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      data_value <= 1'b0;
      bist_addr <= '0;
    end else begin
      access_enable <= (state == MARCH) && (op_read || op_write);
      write_enable <= (state == MARCH) && op_write;
      read_enable <= (state == MARCH) && op_read;
      data_value <= op_value;
      bist_addr <= address;
    end
  end

  assign bist_men = {6{access_enable}};
  assign bist_wen = {6{write_enable}};
  assign bist_ren = {6{read_enable}};
  assign bist_din = {64{data_value}};

  // Delay the expected value to the captured read word
  always_ff @(posedge clk_bist or negedge rst_core_n) begin
    if (!rst_core_n) begin
      check_stage1 <= 1'b0;
      check_stage2 <= 1'b0;
      expect_stage1 <= 1'b0;
      expect_stage2 <= 1'b0;
    end else begin
      check_stage1 <= read_enable;
      check_stage2 <= check_stage1;
      expect_stage1 <= data_value;
      expect_stage2 <= expect_stage1;
    end
  end

  // Collect the compares made at every macro's pins
  assign bist_expect = expect_stage2;
  assign mismatch = {lane1_mismatch, lane0_mismatch};

  // Record failing macros
  always_ff @(posedge clk_bist or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_fail_map <= '0;
    end else if ((state == IDLE) && bist_request) begin
      bist_fail_map <= '0;
    end else if (check_stage2) begin
      bist_fail_map <= bist_fail_map | mismatch;
    end
  end

endmodule
