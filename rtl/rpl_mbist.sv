module rpl_mbist (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic         unit_idle,
  output logic         grant_block,
  output logic         pick_block,
  output logic         list_block,
  output logic         reissue_block,
  output logic         list_clear,
  output logic         bist_en,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic         bist_wdata,
  input  logic [511:0] payload_rdata,
  input  logic [127:0] link_rdata,
  output logic         busy,
  output logic         done,
  output logic         fail,
  output logic [11:0]  fail_mask
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    DRAIN  = 2'd1,
    RUN    = 2'd2,
    FINISH = 2'd3
  } state_t;

  state_t      state;
  logic        gated_clk;
  logic [2:0]  drain_count;
  logic [1:0]  finish_count;
  logic        idle_seen;
  logic [2:0]  element;
  logic        step;
  logic [7:0]  address;
  logic        bist_expect;
  logic        compare_valid;
  logic        compare_value;
  logic        compare_upper;
  logic [11:0] mismatch;
  logic [11:0] mismatch_now;

  // element decode
  logic        element_read;
  logic        element_write;
  logic        element_down;
  logic        op_read;
  logic        op_last;
  logic        address_last;
  logic        run_last;
  logic [2:0]  next_element;
  logic        next_down;

  assign busy = state != IDLE;
  assign grant_block = busy;
  assign bist_en = state[1];
  assign pick_block = state[1];
  assign list_block = state[1];
  assign reissue_block = state[1];
  assign list_clear = state == FINISH && finish_count == 2'd3;

  rpl_clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst | start | busy),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == 3'd7 && idle_seen) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (run_last) begin
            state <= FINISH;
          end
        end
        default: begin
          if (finish_count == 2'd3) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // grants stop first, and the unit is only taken once loads granted before that have settled
  always_ff @(posedge gated_clk) begin
    if (rst || state != DRAIN) begin
      drain_count <= '0;
    end else if (drain_count != 3'd7) begin
      drain_count <= drain_count + 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      idle_seen <= 1'b0;
    end else begin
      idle_seen <= unit_idle;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || state != FINISH) begin
      finish_count <= '0;
    end else begin
      finish_count <= finish_count + 2'd1;
    end
  end

  // march c- elements 0 to 5
  assign element_read = element != 3'd0;
  assign element_write = element != 3'd5;
  assign element_down = element == 3'd3 || element == 3'd4;
  assign op_read = element_read && !step;
  assign op_last = step || !element_read || !element_write;
  assign address_last = element_down ? address == 8'd0 : address == 8'd255;
  assign run_last = element == 3'd5 && address_last;
  assign next_element = element + 3'd1;
  assign next_down = next_element == 3'd3 || next_element == 3'd4;

  always_ff @(posedge gated_clk) begin
    if (rst || state != RUN) begin
      element <= '0;
      step <= 1'b0;
      address <= '0;
    end else if (!op_last) begin
      step <= 1'b1;
    end else begin
      step <= 1'b0;
      if (address_last) begin
        element <= next_element;
        address <= next_down ? 8'd255 : 8'd0;
      end else if (element_down) begin
        address <= address - 8'd1;
      end else begin
        address <= address + 8'd1;
      end
    end
  end

  // macro commands
  always_ff @(posedge gated_clk) begin
    if (rst || state != RUN) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_wdata <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_ce <= 1'b1;
      bist_we <= !op_read;
      bist_addr <= address;
      bist_wdata <= element == 3'd1 || element == 3'd3;
      bist_expect <= element == 3'd2 || element == 3'd4;
    end
  end

  // read data arrives in the cycle after the command
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_value <= 1'b0;
      compare_upper <= 1'b0;
    end else begin
      compare_valid <= bist_ce && !bist_we;
      compare_value <= bist_expect;
      compare_upper <= bist_addr[7];
    end
  end

  // mask bit 6t+k for payload macro 4t+k and 6t+4+k for link macro 2t+k
  always_comb begin
    for (int thread = 0; thread < 2; thread++) begin
      for (int half = 0; half < 4; half++) begin
        mismatch_now[6 * thread + half] = compare_valid && !compare_upper
          && |(payload_rdata[64 * (4 * thread + half) +: 64] ^ {64{compare_value}});
      end
      for (int bank = 0; bank < 2; bank++) begin
        mismatch_now[6 * thread + 4 + bank] = compare_valid
          && |(link_rdata[32 * (2 * thread + bank) +: 32] ^ {32{compare_value}});
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mismatch <= '0;
    end else begin
      mismatch <= mismatch_now;
    end
  end

  // status
  always_ff @(posedge gated_clk) begin
    if (rst || (state == IDLE && start)) begin
      fail <= 1'b0;
      fail_mask <= '0;
    end else begin
      fail <= fail || mismatch != '0;
      fail_mask <= fail_mask | mismatch;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      done <= 1'b0;
    end else if (list_clear) begin
      done <= 1'b1;
    end
  end

endmodule
