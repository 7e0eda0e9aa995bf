module rpl_cancel_picker (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               pick_block,

  input  logic [127:0]       entry_thread,
  input  logic [127:0]       row_pickable,
  input  logic [128*4-1:0]   row_age,
  input  logic [128*16-1:0]  row_mask,

  input  logic [3:0]         bank_credit,

  output logic [3:0]         pick_valid,
  output logic [27:0]        pick_index,
  output logic [3:0]         pick_bank,
  output logic [63:0]        pick_mask,
  output logic [127:0]       pick_clear,
  output logic               picks_idle
);

  localparam int ROWS = 128;
  localparam int THREADS = 2;
  localparam int AGES = 16;
  localparam int FILLS = 16;
  localparam int GROUP = 4;
  localparam int GROUPS = ROWS / GROUP;

  // counts that stop at two, as {two or more, one or more}
  function automatic logic [1:0] count_two(input logic [1:0] a, input logic [1:0] b);
    return {a[1] | b[1] | (a[0] & b[0]), a[0] | b[0]};
  endfunction

  // count of the set bits below each bit, stopping at two
  // The count is formed within groups of four rows and then across the groups. One prefix over all 128 rows
  // takes about twice the cells at much the same depth.
  function automatic logic [ROWS-1:0][1:0] count_below(input logic [ROWS-1:0] bits);
    logic [ROWS-1:0][1:0]   in_group;
    logic [ROWS-1:0][1:0]   in_group_wider;
    logic [GROUPS-1:0][1:0] group_below;
    logic [GROUPS-1:0][1:0] group_wider;
    for (int r = 0; r < ROWS; r++) begin
      in_group[r] = r % GROUP == 0 ? 2'b00 : {1'b0, bits[r-1]};
    end
    for (int span = 1; span < GROUP; span = span * 2) begin
      in_group_wider = in_group;
      for (int r = 0; r < ROWS; r++) begin
        if (r % GROUP >= span) begin
          in_group_wider[r] = count_two(in_group[r], in_group[r-span]);
        end
      end
      in_group = in_group_wider;
    end
    group_below[0] = '0;
    for (int g = 1; g < GROUPS; g++) begin
      group_below[g] = count_two(in_group[g*GROUP-1], {1'b0, bits[g*GROUP-1]});
    end
    for (int span = 1; span < GROUPS; span = span * 2) begin
      group_wider = group_below;
      for (int g = span; g < GROUPS; g++) begin
        group_wider[g] = count_two(group_below[g], group_below[g-span]);
      end
      group_below = group_wider;
    end
    for (int r = 0; r < ROWS; r++) begin
      count_below[r] = count_two(group_below[r / GROUP], in_group[r]);
    end
  endfunction

  function automatic logic [6:0] index_of(input logic [ROWS-1:0] one_hot);
    index_of = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (one_hot[r]) begin
        index_of = index_of | 7'(r);
      end
    end
  endfunction

  // owning thread of each entry, registered at the west edge
  // No reset is needed, because a row is pickable only long after the reset and the issue queue holds the
  // thread of an allocated entry steady.
  logic [ROWS-1:0] thread;

  always_ff @(posedge clk) begin
    thread <= entry_thread;
  end

  // candidates, without the rows whose pick is visible now, and the two halves of each age decoded
  logic [THREADS-1:0][ROWS-1:0] candidate;
  logic [ROWS-1:0][3:0]         age_high;
  logic [ROWS-1:0][3:0]         age_low;
  logic [ROWS-1:0]              saturated;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      candidate[0][r] = row_pickable[r] & ~pick_clear[r] & ~thread[r];
      candidate[1][r] = row_pickable[r] & ~pick_clear[r] & thread[r];
      for (int v = 0; v < 4; v++) begin
        age_high[r][v] = row_age[r*4+2 +: 2] == 2'(v);
        age_low[r][v] = row_age[r*4 +: 2] == 2'(v);
      end
      saturated[r] = age_high[r][3] & age_low[r][3];
    end
  end

  // round-robin start of each thread at age 15: the rows after its last pick at that age
  // The start is held as that row's index. In the cycle in which the pick is visible, the index is taken from
  // the pick's own index register, so that no row mask is stored. Until the first pick at age 15 every row is
  // ahead.
  logic [THREADS-1:0][6:0]      last_row;
  logic [THREADS-1:0]           last_held;
  logic [THREADS-1:0]           last_shown;
  logic [THREADS-1:0]           last_second;
  logic [THREADS-1:0][6:0]      start_row;
  logic [THREADS-1:0][ROWS-1:0] ahead;
  logic [THREADS-1:0]           ahead_load;
  logic [THREADS-1:0]           load_second;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      start_row[t] = last_shown[t] ? pick_index[(2*t + int'(last_second[t]))*7 +: 7] : last_row[t];
      for (int r = 0; r < ROWS; r++) begin
        ahead[t][r] = !(last_held[t] || last_shown[t]) || 7'(r) > start_row[t];
      end
    end
  end

  // per thread, the rows of the oldest age present and of the next age below it
  logic [THREADS-1:0][ROWS-1:0] first;
  logic [THREADS-1:0][ROWS-1:0] second;
  logic [THREADS-1:0]           has_first;
  logic [THREADS-1:0]           has_second;
  logic [THREADS-1:0]           oldest_saturated;
  logic [THREADS-1:0]           rotate;
  logic [THREADS-1:0]           ahead_two;
  logic [THREADS-1:0]           wrap;
  logic [THREADS-1:0]           saturated_two;

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic [AGES-1:0] present;
    logic [3:0]      oldest_age;
    logic [3:0]      next_age;
    logic            two_ages;
    logic [ROWS-1:0] oldest;
    logic [ROWS-1:0] next_oldest;

    always_comb begin
      for (int a = 0; a < AGES; a++) begin
        present[a] = 1'b0;
        for (int r = 0; r < ROWS; r++) begin
          present[a] = present[a] | (candidate[t][r] & age_high[r][a/4] & age_low[r][a%4]);
        end
      end
    end

    always_comb begin
      logic [AGES-1:0][1:0] above;
      logic [AGES-1:0][1:0] wider;
      for (int a = 0; a < AGES - 1; a++) begin
        above[a] = {1'b0, present[a+1]};
      end
      above[AGES-1] = '0;
      for (int span = 1; span < AGES; span = span * 2) begin
        wider = above;
        for (int a = 0; a < AGES - span; a++) begin
          wider[a] = count_two(above[a], above[a+span]);
        end
        above = wider;
      end
      oldest_age = '0;
      next_age = '0;
      two_ages = 1'b0;
      for (int a = 0; a < AGES; a++) begin
        if (present[a] && !above[a][0]) begin
          oldest_age = oldest_age | 4'(a);
        end
        if (present[a] && above[a][0] && !above[a][1]) begin
          next_age = next_age | 4'(a);
          two_ages = 1'b1;
        end
      end
    end

    // each row's age is compared with the two ages, which is cheaper than a decoder per row
    always_comb begin
      for (int r = 0; r < ROWS; r++) begin
        oldest[r] = candidate[t][r] & (row_age[r*4 +: 4] == oldest_age);
        next_oldest[r] = candidate[t][r] & (row_age[r*4 +: 4] == next_age);
      end
    end

    // saturated rows at or after the start, counted apart from the age order so that they settle early
    logic [ROWS-1:0]      front;
    logic [ROWS-1:0][1:0] front_below;
    logic [ROWS-1:0][1:0] saturated_below;
    logic                 front_any;
    logic                 behind_any;

    always_comb begin
      front = candidate[t] & saturated & ahead[t];
      front_below = count_below(front);
      saturated_below = count_below(candidate[t] & saturated);
      front_any = |front;
      behind_any = |(candidate[t] & saturated & ~ahead[t]);
    end

    // first pick, and the second from the same age or else the next
    // At age 15 the first row at or after the start goes first. The rows behind the start are all below it, so
    // the lowest saturated row, which the age order gives, is the next once the front is used up.
    logic [ROWS-1:0][1:0] oldest_below;
    logic [ROWS-1:0][1:0] next_below;
    logic                 oldest_two;
    logic [ROWS-1:0]      by_age_first;
    logic [ROWS-1:0]      by_age_second;

    always_comb begin
      oldest_below = count_below(oldest);
      next_below = count_below(next_oldest);
      oldest_two = count_two(oldest_below[ROWS-1], {1'b0, oldest[ROWS-1]}) == 2'b11;
      for (int r = 0; r < ROWS; r++) begin
        by_age_first[r] = oldest[r] & ~oldest_below[r][0];
        by_age_second[r] = oldest_two ? oldest[r] & oldest_below[r][0] & ~oldest_below[r][1]
                                      : next_oldest[r] & ~next_below[r][0];
        if (rotate[t]) begin
          first[t][r] = front[r] & ~front_below[r][0];
          second[t][r] = ahead_two[t] ? front[r] & front_below[r][0] & ~front_below[r][1]
                                      : (behind_any ? by_age_first[r] : by_age_second[r]);
        end else begin
          first[t][r] = by_age_first[r];
          second[t][r] = by_age_second[r];
        end
      end
    end

    // the valids come from the ages present, which settle well before the rows are filtered
    assign has_first[t] = |present;
    assign has_second[t] = oldest_two | two_ages;
    assign oldest_saturated[t] = present[AGES-1];
    assign rotate[t] = present[AGES-1] & front_any;
    assign ahead_two[t] = count_two(front_below[ROWS-1], {1'b0, front[ROWS-1]}) == 2'b11;
    assign wrap[t] = ~ahead_two[t] & behind_any;
    assign saturated_two[t] = count_two(saturated_below[ROWS-1], {1'b0, candidate[t][ROWS-1] & saturated[ROWS-1]}) == 2'b11;
  end

  // banks, alternating per thread, each pick against the bank's credit
  // The credit already counts the pick that is visible now, so it alone decides whether the bank takes one more.
  logic [THREADS-1:0] next_bank;
  logic [3:0]         valid_next;
  logic [3:0]         bank_next;
  logic [THREADS-1:0] next_bank_next;

  always_comb begin
    logic preferred;
    logic other;
    for (int t = 0; t < THREADS; t++) begin
      preferred = bank_credit[2*t + int'(next_bank[t])];
      other = bank_credit[2*t + int'(!next_bank[t])];
      valid_next[2*t] = !pick_block && has_first[t] && (preferred || other);
      bank_next[2*t] = preferred ? next_bank[t] : !next_bank[t];
      valid_next[2*t+1] = !pick_block && has_second[t] && preferred && other;
      bank_next[2*t+1] = !next_bank[t];
      if (valid_next[2*t+1]) begin
        next_bank_next[t] = next_bank[t];
      end else if (valid_next[2*t]) begin
        next_bank_next[t] = !bank_next[2*t];
      end else begin
        next_bank_next[t] = next_bank[t];
      end
    end
  end

  // the start moves past the last row picked at age 15, which is the second pick when that one is at age 15 too
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      ahead_load[t] = valid_next[2*t] & oldest_saturated[t];
      load_second[t] = valid_next[2*t+1] & (rotate[t] ? ahead_two[t] | wrap[t] : saturated_two[t]);
    end
  end

  // pick registers, which rest while nothing is pickable or visible
  logic pick_clk;

  rpl_clock_gate u_gate (
    .clk(clk),
    .enable((|row_pickable) | (|pick_valid) | rst),
    .test_enable(scan_en),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (rst) begin
      pick_valid <= '0;
      pick_index <= '0;
      pick_bank <= '0;
      pick_clear <= '0;
      next_bank <= '0;
      last_row <= '0;
      last_held <= '0;
      last_shown <= '0;
      last_second <= '0;
    end else begin
      pick_valid <= valid_next;
      pick_bank <= bank_next;
      for (int t = 0; t < THREADS; t++) begin
        pick_index[2*t*7 +: 7] <= index_of(first[t]);
        // with one age present the next age reads as zero and can match rows, so the index needs has_second
        pick_index[(2*t+1)*7 +: 7] <= has_second[t] ? index_of(second[t]) : 7'd0;
      end
      pick_clear <= (valid_next[0] ? first[0] : '0) | (valid_next[1] ? second[0] : '0)
                  | (valid_next[2] ? first[1] : '0) | (valid_next[3] ? second[1] : '0);
      next_bank <= next_bank_next;
      last_row <= start_row;
      last_held <= last_held | last_shown;
      last_shown <= ahead_load;
      last_second <= load_second;
    end
  end

  // fill mask of each visible pick
  // The mask is read in the cycle in which the pick is visible, to keep it off the selection path. A
  // pickable row's mask no longer changes, and the row is cleared only at the end of that cycle.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pick_mask[lane*FILLS +: FILLS] = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (pick_valid[lane] && pick_index[lane*7 +: 7] == 7'(r)) begin
          pick_mask[lane*FILLS +: FILLS] = pick_mask[lane*FILLS +: FILLS] | row_mask[r*FILLS +: FILLS];
        end
      end
    end
  end

  assign picks_idle = ~|pick_valid;

endmodule
