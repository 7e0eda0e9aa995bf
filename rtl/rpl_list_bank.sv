module rpl_list_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         init,
  input  logic         list_block,

  input  logic         pick_now,
  input  logic         pick_d1,
  input  logic         pick_d2,
  output logic         credit,

  input  logic         load,
  input  logic         load_upper,
  input  logic [15:0]  load_mask,
  input  logic [255:0] park_payload,

  input  logic [15:0]  outstanding,
  input  logic [15:0]  detach,

  input  logic         start,
  input  logic [16:0]  pair,
  output logic [16:0]  lists_ready,
  output logic [16:0]  lists_ready_set,
  output logic         pair_ready,
  output logic [6:0]   pair_head,
  output logic [6:0]   pair_stop,

  input  logic         read,
  input  logic [6:0]   read_addr,
  input  logic         held,
  input  logic [6:0]   current,
  input  logic [8:0]   write_stamp,
  output logic [16:0]  write_list,
  output logic         park,
  output logic         park_upper,
  output logic         write_back,
  output logic         hold_back,

  input  logic [1:0]   take,
  input  logic [13:0]  release_entry,
  input  logic         relink_valid,
  input  logic         relink_lane,
  input  logic [6:0]   relink_entry,
  input  logic [255:0] lane_payload,
  output logic         relink,

  output logic         mem_ce,
  output logic         mem_we,
  output logic [6:0]   mem_addr,
  output logic [159:0] mem_wdata,
  input  logic [127:0] read_payload,
  input  logic [15:0]  read_mask,

  output logic         idle,
  output logic         error
);

  localparam int LISTS = 17;
  localparam int FILLS = 16;
  localparam int READY_LIST = 16;
  localparam int USABLE = 111;

  // lowest set bit
  function automatic logic [15:0] lowest(input logic [15:0] bits);
    logic [15:0] seen;
    seen = bits << 1;
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      seen = seen | (seen << distance);
    end
    return bits & ~seen;
  endfunction

  // entry of the lowest set bit
  function automatic logic [6:0] first_entry(input logic [31:0] bits, input logic [6:0] entries [32]);
    logic [31:0] found;
    logic [6:0] value [32];
    found = bits;
    value = entries;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        value[i] = found[2*i] ? value[2*i] : value[2*i+1];
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return value[0];
  endfunction

  // index of the lowest set bit, by groups of eight
  function automatic logic [6:0] first_index(input logic [127:0] bits);
    logic [15:0] group_any;
    logic [3:0]  group;
    logic [7:0]  members;
    logic [2:0]  member;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    members = bits[8*group +: 8];
    member = '0;
    for (int m = 7; m >= 0; m--) begin
      if (members[m]) begin
        member = 3'(m);
      end
    end
    return {group, member};
  endfunction

  // park stage
  // the payload waits in the lane registers of the list manager. the mask and lane are taken every cycle and
  // read only with park_valid.
  logic        park_valid;
  logic [15:0] park_pending;

  always_ff @(posedge clk) begin
    park_upper <= load_upper;
    park_pending <= load_mask;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      park_valid <= 1'b0;
    end else begin
      park_valid <= load;
    end
  end

  // free entries
  // the map holds the free entries other than the one on offer. entry 127 has no map bit. the search falls to it
  // when the map is empty, and the count says whether it is free.
  logic [126:0] free_map;
  logic [126:0] free_map_next;
  logic [126:0] search_bit;
  logic [126:0] release_bit;
  logic [6:0]   next_free;
  logic [6:0]   free_count;
  logic [6:0]   free_count_next;
  logic [1:0]   release_valid;
  logic [6:0]   release_addr [2];

  assign release_addr[0] = release_entry[6:0];
  assign release_addr[1] = release_entry[13:7];

  assign park = park_valid & |free_count & ~list_block;
  assign free_count_next = free_count - 7'(park) + 7'(release_valid[0]) + 7'(release_valid[1]);

  // a new offer is due after a take or while nothing is free. a released entry is offered at once and so
  // stays out of the map, and otherwise the search result leaves the map.
  logic       refill;
  logic [1:0] release_kept;
  logic       from_search;
  logic [6:0] free_first;
  logic [6:0] next_free_next;

  assign refill = park | ~|free_count;
  assign release_kept[0] = release_valid[0] & ~refill;
  assign release_kept[1] = release_valid[1] & ~(refill & ~release_valid[0]);
  assign from_search = refill & ~|release_valid;
  assign free_first = first_index({1'b1, free_map});
  assign next_free_next = release_valid[0] ? release_addr[0] : (release_valid[1] ? release_addr[1] : free_first);

  assign search_bit = from_search ? 127'd1 << free_first : '0;
  assign release_bit = (release_kept[0] ? 127'd1 << release_addr[0] : '0) | (release_kept[1] ? 127'd1 << release_addr[1] : '0);
  assign free_map_next = (free_map & ~search_bit) | release_bit;

  always_ff @(posedge clk) begin
    if (init) begin
      free_map <= {{USABLE-2{1'b1}}, {LISTS+1{1'b0}}};
      next_free <= 7'(LISTS);
      free_count <= 7'(USABLE);
      release_valid <= '0;
    end else begin
      free_map <= free_map_next;
      if (refill) begin
        next_free <= next_free_next;
      end
      free_count <= free_count_next;
      release_valid <= take;
    end
  end

  // credits against picks not yet written
  logic [1:0] pending_next;
  logic [3:0] room_delta;
  logic [8:0] room_next;
  logic       room_positive;
  logic       room_ge1;
  logic       room_ge2;

  assign pending_next = 2'(pick_now) + 2'(pick_d1) + 2'(pick_d2);
  assign room_delta = 4'(release_valid[0]) + 4'(release_valid[1]) - 4'(park) - 4'(pending_next);
  assign room_next = {2'b00, free_count} + {{5{room_delta[3]}}, room_delta};
  assign room_positive = ~room_next[8];

  always_ff @(posedge clk) begin
    if (init) begin
      room_ge1 <= 1'b1;
      room_ge2 <= 1'b1;
    end else begin
      room_ge1 <= room_positive & |room_next[7:0];
      room_ge2 <= room_positive & |room_next[7:1];
    end
  end

  // the credit: free entries, less the picks made into the bank and not yet written (the visible one too), number
  // at least one. a waiting relink stops new picks, so the parks in flight drain and the bank comes free for it
  assign credit = (pick_now ? room_ge2 : room_ge1) & ~relink_valid;

  // list state
  logic [6:0]  tail [LISTS];
  logic [6:0]  drain_head [LISTS];
  logic [6:0]  active_head [FILLS];
  logic [6:0]  list_stop [LISTS];
  logic [15:0] active_ready;
  logic [16:0] drain_ready;

  always_comb begin
    for (int l = 0; l < FILLS; l++) begin
      list_stop[l] = active_head[l];
    end
    list_stop[READY_LIST] = tail[READY_LIST];
  end

  // park target
  logic [15:0] park_fill;
  logic [16:0] park_list;
  logic [6:0]  park_tail;

  assign park_fill = lowest(park_pending);
  assign park_list = {~|park_pending, park_fill};

  // the always-ready list is the last leaf, so it is taken when no fill of the mask is outstanding
  logic [6:0] tree_tail [32];

  always_comb begin
    for (int l = 0; l < 32; l++) begin
      tree_tail[l] = l < LISTS ? tail[l] : 7'd0;
    end
  end

  assign park_tail = first_entry({15'd0, 1'b1, park_pending}, tree_tail);

  // write-back target
  logic [15:0] read_pending;
  logic [15:0] back_fill;
  logic [6:0]  back_tail;

  assign read_pending = read_mask & outstanding;
  assign back_fill = lowest(read_pending);
  assign hold_back = |read_pending;
  // a relink waits until every pick shown into the bank up to this cycle has been parked, so that it lands behind them
  assign relink = relink_valid & ~park_valid & ~pick_now & ~pick_d1 & ~pick_d2;
  assign write_back = held & hold_back & ~park & ~relink & ~list_block;

  assign back_tail = first_entry({16'd0, read_pending}, tree_tail);

  // memory port
  // a write-back copies the payload straight from rd_out, which holds until the next read of this bank.
  // a relink writes the refused payload into the always-ready tail, and its old entry becomes the new tail
  assign mem_ce = park | relink | write_back | read;
  assign mem_we = park | relink | write_back;
  assign mem_addr = park ? park_tail : (relink ? tail[READY_LIST] : (write_back ? back_tail : read_addr));
  logic [4:0]   source;
  logic [127:0] write_payload;

  assign source[0] = park & ~park_upper;
  assign source[1] = park & park_upper;
  assign source[2] = relink & ~relink_lane;
  assign source[3] = relink & relink_lane;
  assign source[4] = ~park & ~relink;
  assign write_payload = ({128{source[0]}} & park_payload[127:0]) | ({128{source[1]}} & park_payload[255:128])
                       | ({128{source[2]}} & lane_payload[127:0]) | ({128{source[3]}} & lane_payload[255:128])
                       | ({128{source[4]}} & read_payload);

  assign mem_wdata[159:151] = write_stamp;
  assign mem_wdata[150:128] = park ? {park_pending & ~park_fill, next_free}
                                   : (relink ? {16'd0, relink_entry} : {read_mask & ~back_fill, current});
  assign mem_wdata[127:0] = write_payload;

  // list update
  logic [6:0]  write_entry;
  logic [16:0] taken;

  assign write_list = ({LISTS{park}} & park_list) | ({LISTS{relink}} & {1'b1, 16'd0}) | ({LISTS{write_back}} & {1'b0, back_fill});
  assign write_entry = park ? next_free : (relink ? relink_entry : current);
  assign taken = {LISTS{start}} & pair;

  always_ff @(posedge clk) begin
    if (init) begin
      for (int l = 0; l < LISTS; l++) begin
        tail[l] <= 7'(l);
        drain_head[l] <= 7'(l);
      end
      for (int l = 0; l < FILLS; l++) begin
        active_head[l] <= 7'(l);
      end
    end else begin
      for (int l = 0; l < LISTS; l++) begin
        if (write_list[l]) begin
          tail[l] <= write_entry;
        end
        if (taken[l]) begin
          drain_head[l] <= list_stop[l];
        end
      end
      for (int l = 0; l < FILLS; l++) begin
        if (detach[l]) begin
          active_head[l] <= tail[l];
        end
      end
    end
  end

  assign lists_ready_set = {write_list[READY_LIST], active_ready & detach};

  always_ff @(posedge clk) begin
    if (init) begin
      active_ready <= '0;
      drain_ready <= '0;
    end else begin
      active_ready <= (active_ready | write_list[15:0]) & ~detach;
      drain_ready <= (drain_ready & ~taken) | lists_ready_set;
    end
  end

  assign lists_ready = drain_ready;
  assign pair_ready = |(pair & drain_ready);

  always_comb begin
    pair_head = '0;
    pair_stop = '0;
    for (int l = 0; l < LISTS; l++) begin
      pair_head = pair_head | (pair[l] ? drain_head[l] : 7'd0);
      pair_stop = pair_stop | (pair[l] ? list_stop[l] : 7'd0);
    end
  end

  assign idle = (free_count == 7'(USABLE)) & ~park_valid & ~|release_valid;
  assign error = park_valid & ~park;

  // no list takes a write in the cycle that detaches it
  // the check waits for the first reset, because state from power-up breaks it. the flag starts low by its
  // declaration, which a random start leaves alone, and synthesis does not read it.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !init) begin
      assert (!(|(write_list[15:0] & detach)));
    end
  end
`endif

endmodule
