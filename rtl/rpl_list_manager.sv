module rpl_list_manager (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         list_block,
  input  logic         list_clear,

  input  logic [3:0]   pick_valid,
  input  logic [27:0]  pick_index,
  input  logic [3:0]   pick_bank,
  input  logic [63:0]  pick_mask,
  input  logic [3:0]   payload_valid,
  input  logic [27:0]  payload_index,
  input  logic [511:0] payload_data,
  input  logic [1:0]   fill_valid,
  input  logic [7:0]   fill_id,
  input  logic [15:0]  c1_fill_set,

  output logic [3:0]   bank_credit,

  output logic [3:0]   mem_ce,
  output logic [3:0]   mem_we,
  output logic [27:0]  mem_addr,
  output logic [639:0] mem_wdata,
  input  logic [639:0] mem_rdata,

  output logic [1:0]   walk_busy,
  output logic [3:0]   offer_valid,
  output logic [511:0] offer_payload,
  output logic [3:0]   offer_side,
  output logic [27:0]  offer_entry,
  input  logic [1:0]   accept_first,
  input  logic [1:0]   accept_second,

  input  logic [1:0]   take,
  input  logic [3:0]   take_bank,
  input  logic [13:0]  take_entry,
  input  logic [3:0]   relink_valid,
  input  logic [3:0]   relink_lane,
  input  logic [27:0]  relink_entry,
  input  logic [255:0] lane_payload,
  output logic [3:0]   relink,

  output logic         lists_idle,
  output logic         error_payload,
  output logic         error_fill,
  output logic         error_list
);

  logic init;

  assign init = rst | list_clear;

  // picks by bank
  logic [3:0]  pick_now;
  logic [3:0]  pick_twice;
  logic [3:0]  pick_lower;
  logic [3:0]  d1_valid;
  logic [3:0]  d1_upper;
  logic [6:0]  d1_index [4];
  logic [15:0] d1_mask [4];
  logic [3:0]  d2_valid;
  logic [3:0]  d2_upper;
  logic [6:0]  d2_index [4];
  logic [15:0] d2_mask [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pick_lower[b] = pick_valid[b & 2] & (pick_bank[b & 2] == b[0]);
      pick_now[b] = pick_lower[b] | (pick_valid[b | 1] & (pick_bank[b | 1] == b[0]));
      pick_twice[b] = pick_lower[b] & pick_valid[b | 1] & (pick_bank[b | 1] == b[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= '0;
      d2_valid <= '0;
    end else begin
      d1_valid <= pick_now;
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      d1_upper[b] <= ~pick_lower[b];
      d1_index[b] <= pick_lower[b] ? pick_index[7*(b & 2) +: 7] : pick_index[7*(b | 1) +: 7];
      d1_mask[b] <= pick_lower[b] ? pick_mask[16*(b & 2) +: 16] : pick_mask[16*(b | 1) +: 16];
      d2_upper[b] <= d1_upper[b];
      d2_index[b] <= d1_index[b];
      d2_mask[b] <= d1_mask[b];
    end
  end

  // payload check against the pick two cycles earlier
  logic [3:0] expected;
  logic [6:0] expected_index [4];
  logic [3:0] payload_wrong;
  logic [3:0] load;
  logic [3:0] load_upper;
  logic [1:0] load_lane [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      expected[k] = 1'b0;
      expected_index[k] = '0;
      for (int b = k & 2; b < (k & 2) + 2; b++) begin
        if (d2_valid[b] && d2_upper[b] == k[0]) begin
          expected[k] = 1'b1;
          expected_index[k] = d2_index[b];
        end
      end
      payload_wrong[k] = (payload_valid[k] ^ expected[k]) | (expected[k] & (payload_index[7*k +: 7] != expected_index[k]));
    end
    for (int b = 0; b < 4; b++) begin
      load_lane[b] = 2'(b & 2) | 2'(d2_upper[b]);
      load_upper[b] = d2_upper[b];
      load[b] = d2_valid[b] & payload_valid[load_lane[b]];
    end
  end

  // payloads by lane, written in the next cycle by the bank that the lane's pick chose
  logic [3:0][127:0] park_payload;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic         lane_clk;
    logic [127:0] payload_q;

    rpl_clock_gate u_park_gate (
      .clk         (clk),
      .enable      (payload_valid[k] | rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      payload_q <= payload_data[128*k +: 128];
    end

    assign park_payload[k] = payload_q;
  end

  // fills, decoded as they arrive
  logic [15:0] fill_arriving;
  logic [15:0] fill_hot;
  logic        fill_twice;
  logic [15:0] outstanding;
  logic [15:0] known;
  logic [15:0] outstanding_now;
  logic [15:0] park_outstanding;

  assign fill_arriving = (fill_valid[0] ? 16'd1 << fill_id[3:0] : '0) | (fill_valid[1] ? 16'd1 << fill_id[7:4] : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_hot <= '0;
      fill_twice <= 1'b0;
    end else begin
      fill_hot <= fill_arriving;
      fill_twice <= &fill_valid & (fill_id[3:0] == fill_id[7:4]);
    end
  end

  // a miss applied in this cycle already counts here, so a fill in the cycle after its response is accepted.
  // a fill of an id that is not outstanding clears nothing and detaches only empty lists, so it needs no gating.
  assign known = outstanding | c1_fill_set;
  assign outstanding_now = known & ~fill_hot;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_now;
    end
  end

  // parks and write-backs see a miss from the cycle after it is applied, which keeps c1_fill_set out of the
  // macro address paths. the park stage stores its mask already reduced for the write cycle.
  logic [15:0] settled;

  assign settled = outstanding & ~fill_hot;
  assign park_outstanding = outstanding_now & ~fill_arriving;

  // an entry is freed when its micro-op is transferred, so a refused one still owns it
  logic [13:0] release_entry;

  always_ff @(posedge clk) begin
    release_entry <= take_entry;
  end

  // banks and read engines
  logic [3:0]   start;
  logic [16:0]  pair [4];
  logic [16:0]  lists_ready [4];
  logic [16:0]  lists_ready_set [4];
  logic [3:0]   pair_ready;
  logic [6:0]   pair_head [4];
  logic [6:0]   pair_stop [4];
  logic [3:0]   read;
  logic [6:0]   read_addr [4];
  logic [3:0]   held;
  logic [6:0]   current [4];
  logic [8:0]   write_stamp [4];
  logic [16:0]  write_list [4];
  logic [3:0]   park;
  logic [3:0]   park_upper;
  logic [3:0]   write_back;
  logic [3:0]   hold_back;
  logic [3:0]   bank_idle;
  logic [3:0]   bank_error;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] bank_take;

    assign bank_take[0] = take[0] & (take_bank[1:0] == 2'(b));
    assign bank_take[1] = take[1] & (take_bank[3:2] == 2'(b));

    rpl_list_bank u_bank (
      .clk              (clk),
      .rst              (rst),
      .init             (init),
      .list_block       (list_block),
      .pick_now         (pick_now[b]),
      .pick_d1          (d1_valid[b]),
      .pick_d2          (d2_valid[b]),
      .credit           (bank_credit[b]),
      .load             (load[b]),
      .load_upper       (load_upper[b]),
      .load_mask        (d2_mask[b] & park_outstanding),
      .park_payload     ({park_payload[(b & 2) + 1], park_payload[b & 2]}),
      .outstanding      (settled),
      .detach           (fill_hot),
      .start            (start[b]),
      .pair             (pair[b]),
      .lists_ready      (lists_ready[b]),
      .lists_ready_set  (lists_ready_set[b]),
      .pair_ready       (pair_ready[b]),
      .pair_head        (pair_head[b]),
      .pair_stop        (pair_stop[b]),
      .read             (read[b]),
      .read_addr        (read_addr[b]),
      .held             (held[b]),
      .current          (current[b]),
      .write_stamp      (write_stamp[b]),
      .write_list       (write_list[b]),
      .park             (park[b]),
      .park_upper       (park_upper[b]),
      .write_back       (write_back[b]),
      .hold_back        (hold_back[b]),
      .take             (bank_take),
      .release_entry    (release_entry),
      .relink_valid     (relink_valid[b]),
      .relink_lane      (relink_lane[b]),
      .relink_entry     (relink_entry[7*b +: 7]),
      .lane_payload     (lane_payload),
      .relink           (relink[b]),
      .mem_ce           (mem_ce[b]),
      .mem_we           (mem_we[b]),
      .mem_addr         (mem_addr[7*b +: 7]),
      .mem_wdata        (mem_wdata[160*b +: 160]),
      .read_payload     (mem_rdata[160*b +: 128]),
      .read_mask        (mem_rdata[160*b+135 +: 16]),
      .idle             (bank_idle[b]),
      .error            (bank_error[b])
    );
  end

  for (genvar t = 0; t < 2; t++) begin : g_thread
    logic        thread_start;
    logic [16:0] thread_pair;
    logic [13:0] thread_read_addr;
    logic [13:0] thread_current;
    logic [17:0] thread_write_stamp;

    rpl_list_walker u_walker (
      .clk              (clk),
      .init             (init),
      .list_block       (list_block),
      .lists_ready      ({lists_ready[2*t+1], lists_ready[2*t]}),
      .lists_ready_set  ({lists_ready_set[2*t+1], lists_ready_set[2*t]}),
      .pair_ready       (pair_ready[2*t +: 2]),
      .pair_head        ({pair_head[2*t+1], pair_head[2*t]}),
      .pair_stop        ({pair_stop[2*t+1], pair_stop[2*t]}),
      .start            (thread_start),
      .pair             (thread_pair),
      .park             (park[2*t +: 2]),
      .park_upper       (park_upper[2*t +: 2]),
      .write_back       (write_back[2*t +: 2]),
      .hold_back        (hold_back[2*t +: 2]),
      .relink           (relink[2*t +: 2]),
      .write_list       ({write_list[2*t+1], write_list[2*t]}),
      .read             (read[2*t +: 2]),
      .read_addr        (thread_read_addr),
      .held             (held[2*t +: 2]),
      .current          (thread_current),
      .write_stamp      (thread_write_stamp),
      .link_rdata       ({mem_rdata[320*t+288 +: 32], mem_rdata[320*t+128 +: 32]}),
      .busy             (walk_busy[t]),
      .offer_valid      (offer_valid[2*t +: 2]),
      .offer_side       (offer_side[2*t +: 2]),
      .offer_entry      (offer_entry[14*t +: 14]),
      .accept_first     (accept_first[t]),
      .accept_second    (accept_second[t])
    );

    for (genvar s = 0; s < 2; s++) begin : g_side
      assign start[2*t+s] = thread_start;
      assign pair[2*t+s] = thread_pair;
      assign read_addr[2*t+s] = thread_read_addr[7*s +: 7];
      assign current[2*t+s] = thread_current[7*s +: 7];
      assign write_stamp[2*t+s] = thread_write_stamp[9*s +: 9];
    end
  end

  // each bank's entry on offer, in the order of the banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      offer_payload[128*b +: 128] = mem_rdata[160*b +: 128];
    end
  end

  // status
  logic error_payload_next;
  logic error_fill_next;
  logic error_list_next;

  assign error_payload_next = |payload_wrong;
  assign error_fill_next = |(fill_hot & ~known) | fill_twice;
  assign error_list_next = |pick_twice | |bank_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_payload <= 1'b0;
      error_fill <= 1'b0;
      error_list <= 1'b0;
    end else begin
      error_payload <= error_payload_next;
      error_fill <= error_fill_next;
      error_list <= error_list_next;
    end
  end

  assign lists_idle = &bank_idle & ~|d1_valid & ~|d2_valid;

endmodule
