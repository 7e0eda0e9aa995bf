module rpl_reissue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         reissue_block,

  input  logic [1:0]   walk_busy,
  input  logic [3:0]   offer_valid,
  input  logic [511:0] offer_payload,
  input  logic [3:0]   offer_side,
  input  logic [27:0]  offer_entry,
  output logic [1:0]   accept_first,
  output logic [1:0]   accept_second,

  input  logic [1:0]   reissue_ready,
  input  logic [1:0]   reissue_retry,
  output logic [1:0]   reissue_valid,
  output logic [1:0]   reissue_thread,
  output logic [255:0] reissue_payload,

  output logic [1:0]   take,
  output logic [3:0]   take_bank,
  output logic [13:0]  take_entry,
  output logic [3:0]   relink_valid,
  output logic [3:0]   relink_lane,
  output logic [27:0]  relink_entry,
  input  logic [3:0]   relink,

  output logic         reissue_idle
);

  // lane state, each lane an offer and two micro-ops behind it
  logic [1:0] occupied;
  logic [1:0] refused;
  logic [1:0] skid_valid [2];
  logic [1:0] room;
  logic [1:0] out_side;
  logic [6:0] out_entry [2];
  logic [1:0] lane_bank [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      room[l] = ~skid_valid[l][1];
      lane_bank[l] = {reissue_thread[l], out_side[l]};
    end
  end

  // lanes for each thread
  // with both threads walking, each sends one micro-op a cycle and lane 0 alternates between them. a thread
  // walking alone sends two, the older into lane 0.
  logic       both;
  logic       alone;
  logic       turn;
  logic [1:0] source_thread;
  logic [1:0] source_second;

  assign both = &walk_busy;
  assign alone = walk_busy[1];
  assign source_thread[0] = both ? turn : alone;
  assign source_thread[1] = both ? ~turn : alone;
  assign source_second[0] = 1'b0;
  assign source_second[1] = ~both & room[0];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      accept_first[t] = (both ? (t[0] == turn ? room[0] : room[1]) : |room) & ~reissue_block;
      accept_second[t] = ~both & &room & ~reissue_block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 1'b0;
    end else if (both) begin
      turn <= ~turn;
    end
  end

  // transfers, refusals and relinks
  logic [1:0] refuse;
  logic [1:0] relink_done;
  logic [1:0] pop;
  logic [3:0] request [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      take[l] = reissue_valid[l] & reissue_ready[l];
      refuse[l] = reissue_valid[l] & ~reissue_ready[l] & reissue_retry[l];
      request[l] = refused[l] ? 4'd1 << lane_bank[l] : 4'd0;
    end
  end

  assign relink_done[0] = refused[0] & relink[lane_bank[0]];
  assign relink_done[1] = refused[1] & relink[lane_bank[1]] & ~request[0][lane_bank[1]];
  assign pop = take | relink_done;

  assign take_bank = {lane_bank[1], lane_bank[0]};
  assign take_entry = {out_entry[1], out_entry[0]};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      relink_valid[b] = request[0][b] | request[1][b];
      relink_lane[b] = ~request[0][b];
      relink_entry[7*b +: 7] = request[0][b] ? out_entry[0] : out_entry[1];
    end
  end

  // lanes
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic         thread;
    logic         second;
    logic         push;
    logic [127:0] incoming;
    logic [8:0]   incoming_tag;
    logic [127:0] output_payload;
    logic [8:0]   output_tag;
    logic [1:0][127:0] skid_payload;
    logic [1:0][8:0]   skid_tag;
    logic         oldest;
    logic         to_skid;
    logic         slot;
    logic         occupied_next;
    logic         refused_next;
    logic [2:0]   enable;
    logic [2:0]   gated_clk;

    assign thread = source_thread[l];
    assign second = source_second[l];
    assign push = offer_valid[2*thread+second] & room[l] & ~reissue_block;
    always_comb begin
      incoming = '0;
      for (int b = 0; b < 4; b++) begin
        if (thread == b[1] && offer_side[2*thread+second] == b[0]) begin
          incoming = incoming | offer_payload[128*b +: 128];
        end
      end
    end
    assign incoming_tag = {thread, offer_side[2*thread+second], offer_entry[14*thread+7*second +: 7]};

    // the two micro-ops behind the offer sit in either slot, the older one named by oldest, so each slot loads
    // only from the walker and the output register takes the older slot or the walker's entry
    assign to_skid = push & occupied[l] & (~pop[l] | skid_valid[l][0]);
    assign slot = skid_valid[l][0] ? ~oldest : oldest;

    assign enable[0] = (pop[l] & (skid_valid[l][0] | push)) | (~occupied[l] & push) | rst;
    assign enable[1] = (to_skid & ~slot) | rst;
    assign enable[2] = (to_skid & slot) | rst;

    for (genvar r = 0; r < 3; r++) begin : g_gate
      rpl_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable[r]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk[r])
      );
    end

    always_ff @(posedge gated_clk[0]) begin
      output_payload <= skid_valid[l][0] ? (oldest ? skid_payload[1] : skid_payload[0]) : incoming;
      output_tag <= skid_valid[l][0] ? (oldest ? skid_tag[1] : skid_tag[0]) : incoming_tag;
    end

    for (genvar r = 0; r < 2; r++) begin : g_slot
      logic [127:0] payload_q;
      logic [8:0]   tag_q;

      always_ff @(posedge gated_clk[r+1]) begin
        payload_q <= incoming;
        tag_q <= incoming_tag;
      end

      assign skid_payload[r] = payload_q;
      assign skid_tag[r] = tag_q;
    end

    assign reissue_payload[128*l +: 128] = output_payload;
    assign reissue_thread[l] = output_tag[8];
    assign out_side[l] = output_tag[7];
    assign out_entry[l] = output_tag[6:0];

    // a refused offer leaves the port at once and stays in the lane until its bank has relinked it
    always_comb begin
      occupied_next = occupied[l];
      if (push & ~pop[l]) begin
        occupied_next = 1'b1;
      end
      if (pop[l] & ~push) begin
        occupied_next = skid_valid[l][0];
      end
      refused_next = refuse[l] | (refused[l] & ~relink_done[l]);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        occupied[l] <= 1'b0;
        refused[l] <= 1'b0;
        reissue_valid[l] <= 1'b0;
        skid_valid[l] <= '0;
        oldest <= 1'b0;
      end else begin
        if (pop[l] & skid_valid[l][0]) begin
          oldest <= ~oldest;
        end
        occupied[l] <= occupied_next;
        refused[l] <= refused_next;
        reissue_valid[l] <= occupied_next & ~refused_next;
        if (push & ~pop[l]) begin
          skid_valid[l] <= {skid_valid[l][0], occupied[l]};
        end
        if (pop[l] & ~push) begin
          skid_valid[l] <= {1'b0, skid_valid[l][1]};
        end
      end
    end
  end

  assign reissue_idle = ~|occupied;

endmodule
