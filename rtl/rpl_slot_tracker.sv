module rpl_slot_tracker #(
  parameter int SLOTS = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 grant_block,

  input  logic [3:0]           wake_valid,
  input  logic [3:0]           wake_load,
  output logic [3:0]           load_grant,
  output logic [3:0]           w0_load,
  output logic [4*SLOTS-1:0]   w0_load_slot,

  input  logic [3:0]           resp_valid,
  input  logic [3:0]           resp_hit,
  input  logic [15:0]          resp_fill_id,
  output logic [SLOTS-1:0]     c1_hit_slots,
  output logic [SLOTS-1:0]     c1_miss_slots,
  output logic [4*SLOTS-1:0]   c1_miss_slot,
  output logic [63:0]          c1_miss_fill,
  output logic [15:0]          c1_fill_set,

  output logic                 slots_idle,
  output logic                 error_response,
  output logic                 error_grant
);

  localparam int PORTS = 4;
  localparam int SHADOW = 4;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // slot state
  logic [PORTS-1:0][SLOTS-1:0] reserve;
  logic [SLOTS-1:0] held;
  logic [PORTS-1:0] grant_used;
  logic [1:0]       refill_pointer;

  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] below;
    logic [SLOTS-1:0] wider;
    below = {bits[SLOTS-2:0], 1'b0};
    for (int span = 1; span < SLOTS; span = span * 2) begin
      wider = below;
      for (int s = span; s < SLOTS; s++) begin
        wider[s] = below[s] | below[s-span];
      end
      below = wider;
    end
    return bits & ~below;
  endfunction

  // reserve head and size
  logic [PORTS-1:0][SLOTS-1:0] head;
  logic [PORTS-1:0]            has_one;
  logic [PORTS-1:0]            has_two;

  for (genvar k = 0; k < PORTS; k++) begin : g_head
    assign head[k] = lowest(reserve[k]);
    assign has_one[k] = |reserve[k];
    assign has_two[k] = |(reserve[k] & ~head[k]);
  end

  // loads of this cycle
  logic [PORTS-1:0] load;
  logic [PORTS-1:0] accepted;

  assign load = wake_valid & wake_load;
  assign accepted = load & grant_used;

  // free pool
  // a slot applied in this cycle's W1 is free already, so that it can join a reserve at the same edge at which it is released
  logic [SLOTS-1:0] release_slots;
  logic [SLOTS-1:0] reserved;
  logic [SLOTS-1:0] free;

  assign release_slots = c1_hit_slots | c1_miss_slots;

  always_comb begin
    reserved = '0;
    for (int k = 0; k < PORTS; k++) begin
      reserved = reserved | reserve[k];
    end
  end

  assign free = (~held & ~reserved) | release_slots;

  // refill: one free slot to every port whose reserve would hold fewer than two, in turn from the pointer
  // when fewer slots are free than ports ask. The k-th port in turn takes the k-th lowest free slot.
  logic [PORTS-1:0][SLOTS-1:0] free_rank;
  logic [PORTS-1:0]            rank_free;
  logic [PORTS-1:0]            demand;
  logic [PORTS-1:0]            refilled;
  logic [PORTS-1:0][SLOTS-1:0] refill_slot;
  logic [1:0]                  refill_pointer_next;

  always_comb begin
    logic [SLOTS-1:0] rest;
    rest = free;
    for (int i = 0; i < PORTS; i++) begin
      free_rank[i] = lowest(rest);
      rank_free[i] = |rest;
      rest = rest & ~free_rank[i];
    end
  end

  assign demand = ~has_two | accepted;

  always_comb begin
    logic [PORTS-1:0][1:0] turn;
    logic [PORTS-1:0][1:0] rank;
    logic                  served_later;
    for (int k = 0; k < PORTS; k++) begin
      turn[k] = 2'(k) - refill_pointer;
    end
    for (int k = 0; k < PORTS; k++) begin
      rank[k] = '0;
      for (int j = 0; j < PORTS; j++) begin
        if (demand[j] && turn[j] < turn[k]) begin
          rank[k] = rank[k] + 2'd1;
        end
      end
      refilled[k] = demand[k] && rank_free[rank[k]];
      refill_slot[k] = refilled[k] ? free_rank[rank[k]] : '0;
    end
    // the next turn starts after the last port served, so that ports left without a slot come first
    refill_pointer_next = refill_pointer;
    for (int k = 0; k < PORTS; k++) begin
      served_later = 1'b0;
      for (int j = 0; j < PORTS; j++) begin
        served_later = served_later | (refilled[j] & (turn[k] < turn[j]));
      end
      if (refilled[k] && !served_later) begin
        refill_pointer_next = 2'(k + 1);
      end
    end
  end

  // reserves, held slots and grants
  // A grant needs the reserve after this cycle's load and refill to hold one slot, or two if the current
  // grant may still bring a load.
  logic [PORTS-1:0] grant_next;
  logic [SLOTS-1:0] taken;

  always_comb begin
    logic at_least_one;
    logic at_least_two;
    taken = '0;
    for (int k = 0; k < PORTS; k++) begin
      at_least_one = has_two[k] | refilled[k] | (has_one[k] & ~accepted[k]);
      at_least_two = (has_two[k] & (~accepted[k] | refilled[k])) | (has_one[k] & ~has_two[k] & ~accepted[k] & refilled[k]);
      grant_next[k] = !grant_block && (load_grant[k] ? at_least_two : at_least_one);
      if (accepted[k]) begin
        taken = taken | head[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < PORTS; k++) begin
        reserve[k] <= '0;
      end
      held <= '0;
      load_grant <= '0;
      grant_used <= '0;
      refill_pointer <= '0;
    end else begin
      for (int k = 0; k < PORTS; k++) begin
        reserve[k] <= (accepted[k] ? reserve[k] & ~head[k] : reserve[k]) | refill_slot[k];
      end
      held <= (held & ~release_slots) | taken;
      load_grant <= grant_next;
      grant_used <= load_grant;
      refill_pointer <= refill_pointer_next;
    end
  end

  // slot of each load at the end of W0
  always_ff @(posedge clk) begin
    if (rst) begin
      w0_load <= '0;
      w0_load_slot <= '0;
    end else begin
      w0_load <= accepted;
      for (int k = 0; k < PORTS; k++) begin
        w0_load_slot[k*SLOTS +: SLOTS] <= accepted[k] ? head[k] : '0;
      end
    end
  end

  // shadow pipeline up to C1
  // the shadow keeps slot numbers rather than one-hot slots, which saves about a third of its flops
  logic                 shadow_clk;
  logic [SHADOW-1:0][PORTS-1:0]                shadow_valid;
  logic [SHADOW-1:0][PORTS-1:0][SLOT_BITS-1:0] shadow_slot;
  logic                 shadow_busy;

  always_comb begin
    shadow_busy = |w0_load;
    for (int i = 0; i < SHADOW; i++) begin
      shadow_busy = shadow_busy | (|shadow_valid[i]);
    end
  end

  rpl_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_busy | rst),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  function automatic logic [SLOT_BITS-1:0] slot_number(input logic [SLOTS-1:0] one_hot);
    slot_number = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (one_hot[s]) begin
        slot_number = slot_number | SLOT_BITS'(s);
      end
    end
  endfunction

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow_valid <= '0;
      shadow_slot <= '0;
    end else begin
      shadow_valid[0] <= w0_load;
      for (int k = 0; k < PORTS; k++) begin
        shadow_slot[0][k] <= slot_number(w0_load_slot[k*SLOTS +: SLOTS]);
      end
      for (int i = 1; i < SHADOW; i++) begin
        shadow_valid[i] <= shadow_valid[i-1];
        shadow_slot[i] <= shadow_slot[i-1];
      end
    end
  end

  // responses registered at the south edge in C0
  logic [PORTS-1:0] response_valid;
  logic [PORTS-1:0] response_hit;
  logic [15:0]      response_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= '0;
    end else begin
      response_valid <= resp_valid;
    end
  end

  // read only with response_valid
  always_ff @(posedge clk) begin
    response_hit <= resp_hit;
    response_fill <= resp_fill_id;
  end

  // C1, a load without its response is released as on a hit
  logic [PORTS-1:0] c1_load;
  logic [PORTS-1:0] c1_miss;
  logic [PORTS-1:0][SLOTS-1:0] c1_slot;
  logic [PORTS-1:0][15:0]      c1_fill;
  logic [SLOTS-1:0] hit_slots_next;
  logic [SLOTS-1:0] miss_slots_next;
  logic [15:0]      fill_set_next;
  logic             c1_busy;
  logic             c1_clk;

  assign c1_load = shadow_valid[SHADOW-1];
  assign c1_miss = c1_load & response_valid & ~response_hit;

  always_comb begin
    hit_slots_next = '0;
    miss_slots_next = '0;
    fill_set_next = '0;
    for (int k = 0; k < PORTS; k++) begin
      for (int s = 0; s < SLOTS; s++) begin
        c1_slot[k][s] = shadow_slot[SHADOW-1][k] == SLOT_BITS'(s);
      end
      for (int f = 0; f < 16; f++) begin
        c1_fill[k][f] = response_fill[4*k +: 4] == 4'(f);
      end
      if (c1_load[k] && !c1_miss[k]) begin
        hit_slots_next = hit_slots_next | c1_slot[k];
      end
      if (c1_miss[k]) begin
        miss_slots_next = miss_slots_next | c1_slot[k];
        fill_set_next = fill_set_next | c1_fill[k];
      end
    end
  end

  assign c1_busy = |c1_load | (|release_slots);

  rpl_clock_gate u_c1_gate (
    .clk(clk),
    .enable(c1_busy | rst),
    .test_enable(scan_en),
    .gated_clk(c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    if (rst) begin
      c1_hit_slots <= '0;
      c1_miss_slots <= '0;
      c1_miss_slot <= '0;
      c1_miss_fill <= '0;
      c1_fill_set <= '0;
    end else begin
      c1_hit_slots <= hit_slots_next;
      c1_miss_slots <= miss_slots_next;
      c1_fill_set <= fill_set_next;
      for (int k = 0; k < PORTS; k++) begin
        c1_miss_slot[k*SLOTS +: SLOTS] <= c1_miss[k] ? c1_slot[k] : '0;
        c1_miss_fill[k*16 +: 16] <= c1_miss[k] ? c1_fill[k] : '0;
      end
    end
  end

  // protocol errors
  always_ff @(posedge clk) begin
    if (rst) begin
      error_grant <= 1'b0;
      error_response <= 1'b0;
    end else begin
      error_grant <= |(load & ~grant_used);
      error_response <= |(c1_load ^ response_valid);
    end
  end

  assign slots_idle = ~|held;

  // a load finds a slot of its own reserve that no load holds
  // the check waits for the first reset, because state from power-up breaks it. the flag starts low by its
  // declaration, which a random start leaves alone, and synthesis does not read it.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_check
    assert property (@(posedge clk) disable iff (rst || !reset_seen) !accepted[k] || (has_one[k] && (head[k] & held) == '0));
  end
`endif

endmodule
