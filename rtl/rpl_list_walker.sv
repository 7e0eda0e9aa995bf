module rpl_list_walker (
  input  logic         clk,
  input  logic         init,
  input  logic         list_block,

  input  logic [33:0]  lists_ready,
  input  logic [33:0]  lists_ready_set,
  input  logic [1:0]   pair_ready,
  input  logic [13:0]  pair_head,
  input  logic [13:0]  pair_stop,
  output logic         start,
  output logic [16:0]  pair,

  input  logic [1:0]   park,
  input  logic [1:0]   park_upper,
  input  logic [1:0]   write_back,
  input  logic [1:0]   hold_back,
  input  logic [1:0]   relink,
  input  logic [33:0]  write_list,
  output logic [1:0]   read,
  output logic [13:0]  read_addr,
  output logic [1:0]   held,
  output logic [13:0]  current,
  output logic [17:0]  write_stamp,
  input  logic [63:0]  link_rdata,

  output logic         busy,
  output logic [1:0]   offer_valid,
  output logic [1:0]   offer_side,
  output logic [13:0]  offer_entry,
  input  logic         accept_first,
  input  logic         accept_second
);

  // bits above the lowest set bit
  function automatic logic [16:1] above_lowest(input logic [16:0] bits);
    logic [16:0] seen;
    seen = bits << 1;
    for (int distance = 1; distance < 17; distance = distance * 2) begin
      seen = seen | (seen << distance);
    end
    return seen[16:1];
  endfunction

  function automatic logic [16:0] lowest(input logic [16:0] bits);
    return bits & ~{above_lowest(bits), 1'b0};
  endfunction

  // sign of the difference modulo 512
  function automatic logic older(input logic [8:0] stamp_a, input logic [8:0] stamp_b);
    return stamp_a[8] ^ stamp_b[8] ^ (stamp_a[7:0] < stamp_b[7:0]);
  endfunction

  // round robin after the last pair served
  function automatic logic [16:0] arbitrate(input logic [16:0] request, input logic [16:1] above);
    logic [16:0] request_above;
    request_above = request & {above, 1'b0};
    return |request_above ? lowest(request_above) : lowest(request);
  endfunction

  // next pair, registered
  // it is chosen from the lists' next state twice, as if this cycle starts its pair and as if not, so the late
  // start signal only selects between the two.
  logic        pair_valid;
  logic [16:1] above;
  logic [16:1] above_taken;
  logic [16:0] ready_set;
  logic [16:0] request_kept;
  logic [16:0] request_taken;

  assign ready_set = lists_ready_set[16:0] | lists_ready_set[33:17];
  assign request_kept = lists_ready[16:0] | lists_ready[33:17] | ready_set;
  assign request_taken = ((lists_ready[16:0] | lists_ready[33:17]) & ~pair) | ready_set;
  assign above_taken = above_lowest(pair);

  // link records read
  logic [6:0] read_next [2];
  logic [8:0] read_stamp [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      read_next[s] = link_rdata[32*s +: 7];
      read_stamp[s] = link_rdata[32*s+23 +: 9];
    end
  end

  // walk state of each bank
  // only the cycle after a read takes the next address from rd_out. later cycles take it from the head register,
  // so an idle bank starts its next read from a flop.
  logic [6:0] head [2];
  logic [6:0] stop [2];
  logic [6:0] entry [2];
  logic [1:0] just_read;
  logic [6:0] next_addr [2];
  logic [1:0] more;
  logic [1:0] exhausted;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      next_addr[s] = just_read[s] ? read_next[s] : head[s];
      more[s] = next_addr[s] != stop[s];
      exhausted[s] = ~held[s] & (head[s] == stop[s]);
    end
  end

  // merge the two banks, older stamp first
  // an entry goes only when the other bank holds no older one still to send or write back. the reissue lanes take
  // the payloads straight from rd_out, which holds until the next read of that bank.
  logic       first_older;
  logic       consecutive;
  logic [1:0] candidate;
  logic [1:0] first;
  logic [1:0] send;
  logic       first_side;

  assign first_older = older(read_stamp[0], read_stamp[1]);

  // two go together only with consecutive stamps, since the older one's bank may hold the next entry
  assign consecutive = (read_stamp[1] - read_stamp[0] == 9'd1) | (read_stamp[0] - read_stamp[1] == 9'd1);
  assign candidate[0] = held[0] & ~hold_back[0] & (exhausted[1] | (held[1] & (first_older | ~hold_back[1])));
  assign candidate[1] = held[1] & ~hold_back[1] & (exhausted[0] | (held[0] & (~first_older | ~hold_back[0])));
  assign first[0] = candidate[0] & (~candidate[1] | first_older);
  assign first[1] = candidate[1] & ~first[0];
  assign first_side = first[1];

  assign busy = ~&exhausted;
  assign offer_valid[0] = |candidate & ~list_block;
  assign offer_valid[1] = &candidate & consecutive & ~list_block;
  assign offer_side = {~first_side, first_side};
  assign offer_entry = first_side ? {entry[0], entry[1]} : {entry[1], entry[0]};

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      send[s] = candidate[s] & (first[s] ? accept_first : accept_second & consecutive) & ~list_block;
    end
  end

  // bank access
  // the next pair starts in the cycle that sends the last entry only when the other bank is already done, which
  // keeps the stamp compare out of the address path. any other ending costs one idle cycle.
  logic [1:0] consume;
  logic [1:0] bank_free;
  logic [1:0] last_sent;

  assign consume = send | write_back;
  assign bank_free = ~park & ~relink & ~write_back & {2{~list_block}};
  assign last_sent[0] = held[0] & ~more[0] & ~hold_back[0] & accept_first & exhausted[1];
  assign last_sent[1] = held[1] & ~more[1] & ~hold_back[1] & accept_first & exhausted[0];
  assign start = (&exhausted | |last_sent) & pair_valid & ~list_block;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      read[s] = (start ? pair_ready[s] : more[s] & (~held[s] | send[s])) & bank_free[s];
      read_addr[7*s +: 7] = start ? pair_head[7*s +: 7] : next_addr[s];
    end
  end

  always_ff @(posedge clk) begin
    if (init) begin
      above <= '0;
      pair <= '0;
      pair_valid <= 1'b0;
      held <= '0;
      just_read <= '0;
      for (int s = 0; s < 2; s++) begin
        head[s] <= '0;
        stop[s] <= '0;
      end
    end else begin
      if (start) begin
        above <= above_taken;
      end
      pair <= start ? arbitrate(request_taken, above_taken) : arbitrate(request_kept, above);
      pair_valid <= start ? |request_taken : |request_kept;
      held <= read | (held & ~consume);
      just_read <= read;
      for (int s = 0; s < 2; s++) begin
        head[s] <= start ? pair_head[7*s +: 7] : next_addr[s];
        if (start) begin
          stop[s] <= pair_stop[7*s +: 7];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (read[s]) begin
        entry[s] <= read_addr[7*s +: 7];
      end
    end
  end

  assign current = {entry[1], entry[0]};

  // stamps, counted per list pair
  // the entries of one walk were written one after another into the pair and number at most 222, so their stamps
  // span less than 256 and the compare modulo 512 stays exact however long a fill is outstanding. a count per
  // thread would not. in one cycle parks go before write-backs and relinks, the lower lane and the even bank first.
  logic [8:0] pair_stamp [17];
  logic [8:0] base [2];
  logic [8:0] stamp [2];
  logic [8:0] stamp_next [2];
  logic [1:0] second;
  logic       same_list;

  assign second[0] = (park[0] & park[1] & park_upper[0]) | ((write_back[0] | relink[0]) & park[1]);
  assign second[1] = (park[0] & park[1] & park_upper[1]) | (write_back[1] & (park[0] | write_back[0])) | (relink[1] & (park[0] | relink[0]));
  assign same_list = |(write_list[16:0] & write_list[33:17]);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      base[s] = '0;
      for (int l = 0; l < 17; l++) begin
        base[s] = base[s] | (write_list[17*s+l] ? pair_stamp[l] : 9'd0);
      end
      stamp[s] = base[s] + 9'(same_list & second[s]);
      stamp_next[s] = stamp[s] + 9'd1;
    end
  end

  assign write_stamp = {stamp[1], stamp[0]};

  always_ff @(posedge clk) begin
    if (init) begin
      for (int l = 0; l < 17; l++) begin
        pair_stamp[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 17; l++) begin
        if (write_list[17+l] & (~write_list[l] | second[1])) begin
          pair_stamp[l] <= stamp_next[1];
        end else if (write_list[l]) begin
          pair_stamp[l] <= stamp_next[0];
        end
      end
    end
  end

endmodule
