module rpl_matrix #(
  parameter int SLOTS = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [3:0]           wake_valid,
  input  logic [27:0]          wake_index,
  input  logic [511:0]         wake_vector,
  input  logic [3:0]           w0_load,
  input  logic [4*SLOTS-1:0]   w0_load_slot,

  input  logic [SLOTS-1:0]     c1_hit_slots,
  input  logic [SLOTS-1:0]     c1_miss_slots,
  input  logic [4*SLOTS-1:0]   c1_miss_slot,
  input  logic [63:0]          c1_miss_fill,

  input  logic [127:0]         pick_clear,
  output logic [127:0]         cancel_vector,
  output logic [127:0]         row_pickable,
  output logic [128*4-1:0]     row_age,
  output logic [128*16-1:0]    row_mask,
  output logic                 rows_idle
);

  localparam int ROWS = 128;
  localparam int PORTS = 4;
  localparam int FILLS = 16;
  localparam int GROUP = 16;
  localparam int GROUPS = ROWS / GROUP;

  typedef struct packed {
    logic [SLOTS-1:0] slot;
    logic             cancelled;
    logic [FILLS-1:0] mask;
  } row_t;

  // a row as this cycle's responses leave it, before any wake
  // Hit and miss columns are cleared, and a row that holds a missed slot is cancelled and takes that
  // miss's fill ID. Hits and misses never name the same slot, so the order of the steps does not matter.
  function automatic row_t responded(input row_t row);
    responded.slot = row.slot & ~(c1_hit_slots | c1_miss_slots);
    responded.cancelled = row.cancelled | (|(row.slot & c1_miss_slots));
    responded.mask = row.mask;
    for (int k = 0; k < PORTS; k++) begin
      if (|(row.slot & c1_miss_slot[k*SLOTS +: SLOTS])) begin
        responded.mask = responded.mask | c1_miss_fill[k*FILLS +: FILLS];
      end
    end
  endfunction

  // row state
  row_t [ROWS-1:0]      row;
  logic [ROWS-1:0][3:0] age;
  logic [ROWS-1:0]      event_last;
  logic [ROWS-1:0]      pickable;
  row_t [ROWS-1:0]      own;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      own[r] = responded(row[r]);
    end
  end

  // wakes applied in this cycle
  logic [PORTS-1:0]           woke;
  logic [PORTS-1:0][ROWS-1:0] consumer;
  logic [PORTS-1:0][ROWS-1:0] woken_by;

  always_ff @(posedge clk) begin
    if (rst) begin
      woke <= '0;
    end else begin
      woke <= wake_valid;
    end
  end

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      woken_by[k] = consumer[k] & {ROWS{woke[k]}};
    end
  end

  // W0, producer rows
  // The producer row is gathered in W0, because W1 has no room for a 128 to 1 selection. W0 takes the row as
  // this cycle leaves it without wakes, and notes which of this cycle's wakes reach it, so that W1 can add
  // what those wakes pass on.
  row_t [PORTS-1:0]            base;
  logic [PORTS-1:0][PORTS-1:0] base_woken;

  for (genvar k = 0; k < PORTS; k++) begin : g_wake
    logic [ROWS-1:0]  producer;
    row_t             gathered;
    logic [PORTS-1:0] gathered_woken;

    always_comb begin
      for (int p = 0; p < ROWS; p++) begin
        producer[p] = wake_index[k*7 +: 7] == 7'(p);
      end
      gathered = '0;
      gathered_woken = '0;
      for (int p = 0; p < ROWS; p++) begin
        gathered = gathered | (own[p] & {$bits(row_t){producer[p]}});
        for (int m = 0; m < PORTS; m++) begin
          gathered_woken[m] = gathered_woken[m] | (woken_by[m][p] & producer[p]);
        end
      end
    end

    logic wake_clk;

    rpl_clock_gate u_gate (
      .clk(clk),
      .enable(wake_valid[k] | rst),
      .test_enable(scan_en),
      .gated_clk(wake_clk)
    );

    logic [ROWS-1:0]  consumer_q;
    row_t             base_q;
    logic [PORTS-1:0] base_woken_q;

    // these registers load only with wake_valid, and woke qualifies every use, so they need no reset
    always_ff @(posedge wake_clk) begin
      consumer_q <= wake_vector[k*ROWS +: ROWS];
      base_q <= gathered;
      base_woken_q <= gathered_woken;
    end

    assign consumer[k] = consumer_q;
    assign base[k] = base_q;
    assign base_woken[k] = base_woken_q;
  end

  // W1, producer rows as they start this cycle, updated by this cycle's responses
  // The responses are applied to each part before the parts are joined, which keeps them off the path
  // through base_woken.
  row_t [PORTS-1:0] passed;
  row_t [PORTS-1:0] gathered;
  logic [PORTS-1:0] gathered_slots;

  always_comb begin
    row_t [PORTS-1:0] passed_now;
    logic [PORTS-1:0] passed_slots;
    row_t             base_now;
    for (int m = 0; m < PORTS; m++) begin
      passed_now[m] = responded(passed[m]);
      passed_slots[m] = |passed_now[m].slot;
    end
    for (int k = 0; k < PORTS; k++) begin
      base_now = responded(base[k]);
      gathered[k] = base_now;
      gathered_slots[k] = (|base_now.slot) | w0_load[k];
      for (int m = 0; m < PORTS; m++) begin
        if (base_woken[k][m]) begin
          gathered[k] = gathered[k] | passed_now[m];
          gathered_slots[k] = gathered_slots[k] | passed_slots[m];
        end
      end
      // the slot of a load producer is zero without a load, and no response can name it yet
      gathered[k].slot = gathered[k].slot | w0_load_slot[k*SLOTS +: SLOTS];
    end
  end

  // what each wake passed on, for a producer that issues in the next cycle
  for (genvar k = 0; k < PORTS; k++) begin : g_passed
    logic passed_clk;
    row_t passed_q;

    rpl_clock_gate u_gate (
      .clk(clk),
      .enable(woke[k] | rst),
      .test_enable(scan_en),
      .gated_clk(passed_clk)
    );

    // read only through base_woken, which is set only after woke has loaded this register
    always_ff @(posedge passed_clk) begin
      passed_q <= gathered[k];
    end

    assign passed[k] = passed_q;
  end

  // inheritance and next state
  logic [ROWS-1:0]      woken;
  row_t [ROWS-1:0]      row_next;
  logic [ROWS-1:0][3:0] age_next;
  logic [ROWS-1:0]      event_next;
  logic [ROWS-1:0]      cancel_next;
  logic [ROWS-1:0]      pickable_next;

  always_comb begin
    row_t inherited;
    logic inherited_slots;
    for (int r = 0; r < ROWS; r++) begin
      woken[r] = 1'b0;
      inherited = '0;
      inherited_slots = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        if (woken_by[k][r]) begin
          woken[r] = 1'b1;
          inherited = inherited | gathered[k];
          inherited_slots = inherited_slots | gathered_slots[k];
        end
      end

      // a row that becomes cancelled also gains a fill ID, so a new mask bit marks both events
      event_next[r] = |((own[r].mask | inherited.mask) & ~row[r].mask);
      cancel_next[r] = (own[r].cancelled | inherited.cancelled) & ~row[r].cancelled;
      pickable_next[r] = row[r].cancelled & ~event_last[r] & ~event_next[r] & ~(|own[r].slot) & ~inherited_slots
                       & ~pick_clear[r];

      // a pick clear wins over a wake in the same cycle
      row_next[r] = pick_clear[r] ? '0 : own[r] | inherited;

      if (woken[r]) begin
        age_next[r] = '0;
      end else if (age[r] != 4'd15) begin
        age_next[r] = age[r] + 4'd1;
      end else begin
        age_next[r] = age[r];
      end
    end
  end

  // row groups, each behind its own clock gate
  logic              responses;
  logic [GROUPS-1:0] group_busy;

  assign responses = |(c1_hit_slots | c1_miss_slots);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_busy[g] = responses;
      for (int r = g * GROUP; r < (g + 1) * GROUP; r++) begin
        group_busy[g] = group_busy[g] | woken[r] | pick_clear[r] | event_last[r] | cancel_vector[r]
                      | (row[r].cancelled & ~pickable[r]) | (age[r] != 4'd15);
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP;

    logic group_clk;

    rpl_clock_gate u_gate (
      .clk(clk),
      .enable(group_busy[g] | rst),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    logic [GROUP-1:0][SLOTS-1:0] slot_n;
    logic [GROUP-1:0][FILLS-1:0] mask_n;
    logic [GROUP-1:0][3:0]       age_n;
    logic [GROUP-1:0]            event_n;
    logic [GROUP-1:0]            pickable_n;
    logic [GROUP-1:0]            cancel_n;

    // Every register of the group holds its value inverted, because the flops have only a QN output and
    // the rows then reach the gather, the picker and the cancel port without inverters. A row that was never
    // woken reads as saturated, so its group clock can stop after reset. The cancelled bit is not stored. A
    // row becomes cancelled only together with a fill ID, and both leave only at the pick clear, so a row is
    // cancelled exactly while its fill mask is not empty.
    always_ff @(posedge group_clk) begin
      if (rst) begin
        slot_n <= '1;
        mask_n <= '1;
        age_n <= '0;
        event_n <= '1;
        pickable_n <= '1;
        cancel_n <= '1;
      end else begin
        for (int i = 0; i < GROUP; i++) begin
          slot_n[i] <= ~row_next[FIRST + i].slot;
          mask_n[i] <= ~row_next[FIRST + i].mask;
        end
        age_n <= ~age_next[FIRST +: GROUP];
        event_n <= ~event_next[FIRST +: GROUP];
        pickable_n <= ~pickable_next[FIRST +: GROUP];
        cancel_n <= ~cancel_next[FIRST +: GROUP];
      end
    end

    for (genvar i = 0; i < GROUP; i++) begin : g_row
      assign row[FIRST + i].slot = ~slot_n[i];
      assign row[FIRST + i].cancelled = ~&mask_n[i];
      assign row[FIRST + i].mask = ~mask_n[i];
    end
    assign age[FIRST +: GROUP] = ~age_n;
    assign event_last[FIRST +: GROUP] = ~event_n;
    assign pickable[FIRST +: GROUP] = ~pickable_n;
    assign cancel_vector[FIRST +: GROUP] = ~cancel_n;
  end

  // outputs
  logic [ROWS-1:0] cancelled;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_age[r*4 +: 4] = age[r];
      row_mask[r*FILLS +: FILLS] = row[r].mask;
      cancelled[r] = row[r].cancelled;
    end
  end

  assign row_pickable = pickable;
  assign rows_idle = ~|cancelled;

  // a released column is empty in every row
  // the check waits for the first reset, because state from power-up breaks it. the flag starts low by its
  // declaration, which a random start leaves alone, and synthesis does not read it.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_check
    assert property (@(posedge clk) disable iff (rst || !reset_seen) (row[r].slot & $past(c1_hit_slots | c1_miss_slots)) == '0);
  end
`endif

endmodule
