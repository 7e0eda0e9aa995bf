module novara_rpl #(
  parameter int         SLOTS = 12,
  parameter logic [5:0] NODE_ID = 6'd5
) (
  input  logic         clk,
  input  logic [3:0]   iq_wake_valid,
  input  logic [27:0]  iq_wake_index,
  input  logic [3:0]   iq_wake_load,
  input  logic [511:0] iq_wake_vector,
  input  logic [127:0] iq_entry_thread,
  output logic [3:0]   iq_load_grant,
  output logic [127:0] iq_cancel_vector,
  output logic [3:0]   iq_pick_valid,
  output logic [27:0]  iq_pick_index,
  input  logic [3:0]   iq_payload_valid,
  input  logic [27:0]  iq_payload_index,
  input  logic [511:0] iq_payload_data,
  output logic [1:0]   iq_reissue_valid,
  output logic [1:0]   iq_reissue_thread,
  output logic [255:0] iq_reissue_payload,
  input  logic [1:0]   iq_reissue_ready,
  input  logic [1:0]   iq_reissue_retry,
  input  logic [3:0]   dc_resp_valid,
  input  logic [3:0]   dc_resp_hit,
  input  logic [15:0]  dc_resp_fill_id,
  input  logic [1:0]   dc_fill_valid,
  input  logic [7:0]   dc_fill_id,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_flit,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_flit,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n
);

  logic               rst;
  logic               ring_rst;

  // slot tracker to matrix
  logic [3:0]         w0_load;
  logic [4*SLOTS-1:0] w0_load_slot;
  logic [SLOTS-1:0]   c1_hit_slots;
  logic [SLOTS-1:0]   c1_miss_slots;
  logic [4*SLOTS-1:0] c1_miss_slot;
  logic [63:0]        c1_miss_fill;
  logic [15:0]        c1_fill_set;

  // matrix to picker
  logic [127:0]       row_pickable;
  logic [128*4-1:0]   row_age;
  logic [128*16-1:0]  row_mask;
  logic [127:0]       pick_clear;

  // picker to list manager
  logic [3:0]         pick_bank;
  logic [63:0]        pick_mask;
  logic [3:0]         bank_credit;

  // list manager to memories and reissue
  logic [3:0]         mem_ce;
  logic [3:0]         mem_we;
  logic [27:0]        mem_addr;
  logic [639:0]       mem_wdata;
  logic [639:0]       mem_rdata;
  logic [1:0]         walk_busy;
  logic [3:0]         offer_valid;
  logic [511:0]       offer_payload;
  logic [3:0]         offer_side;
  logic [27:0]        offer_entry;
  logic [1:0]         accept_first;
  logic [1:0]         accept_second;

  // reissue lanes to list manager
  logic [1:0]         take;
  logic [3:0]         take_bank;
  logic [13:0]        take_entry;
  logic [3:0]         relink_valid;
  logic [3:0]         relink_lane;
  logic [27:0]        relink_entry;
  logic [3:0]         relink;

  // idle and error
  logic               slots_idle;
  logic               rows_idle;
  logic               picks_idle;
  logic               lists_idle;
  logic               reissue_idle;
  logic               unit_idle;
  logic               error_response;
  logic               error_grant;
  logic               error_payload;
  logic               error_fill;
  logic               error_list;

  // memory test
  logic               bist_start;
  logic               grant_block;
  logic               pick_block;
  logic               list_block;
  logic               reissue_block;
  logic               list_clear;
  logic               bist_en;
  logic               bist_ce;
  logic               bist_we;
  logic [7:0]         bist_addr;
  logic               bist_wdata;
  logic [511:0]       bist_payload_rdata;
  logic [127:0]       bist_link_rdata;
  logic               bist_busy;
  logic               bist_done;
  logic               bist_fail;
  logic [11:0]        bist_fail_mask;

  // ring crossing
  logic               start_request;
  logic               start_ack;
  logic               status_request;
  logic [19:0]        status_word;
  logic               status_ack;
  logic [4:0]         clear_mask;

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets
  rpl_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst(rst)
  );

  rpl_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .rst(ring_rst)
  );

  // units
  rpl_slot_tracker #(
    .SLOTS(SLOTS)
  ) u_slot_tracker (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .grant_block(grant_block),
    .wake_valid(iq_wake_valid),
    .wake_load(iq_wake_load),
    .load_grant(iq_load_grant),
    .w0_load(w0_load),
    .w0_load_slot(w0_load_slot),
    .resp_valid(dc_resp_valid),
    .resp_hit(dc_resp_hit),
    .resp_fill_id(dc_resp_fill_id),
    .c1_hit_slots(c1_hit_slots),
    .c1_miss_slots(c1_miss_slots),
    .c1_miss_slot(c1_miss_slot),
    .c1_miss_fill(c1_miss_fill),
    .c1_fill_set(c1_fill_set),
    .slots_idle(slots_idle),
    .error_response(error_response),
    .error_grant(error_grant)
  );

  rpl_matrix #(
    .SLOTS(SLOTS)
  ) u_matrix (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .wake_valid(iq_wake_valid),
    .wake_index(iq_wake_index),
    .wake_vector(iq_wake_vector),
    .w0_load(w0_load),
    .w0_load_slot(w0_load_slot),
    .c1_hit_slots(c1_hit_slots),
    .c1_miss_slots(c1_miss_slots),
    .c1_miss_slot(c1_miss_slot),
    .c1_miss_fill(c1_miss_fill),
    .pick_clear(pick_clear),
    .cancel_vector(iq_cancel_vector),
    .row_pickable(row_pickable),
    .row_age(row_age),
    .row_mask(row_mask),
    .rows_idle(rows_idle)
  );

  rpl_cancel_picker u_cancel_picker (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .pick_block(pick_block),
    .entry_thread(iq_entry_thread),
    .row_pickable(row_pickable),
    .row_age(row_age),
    .row_mask(row_mask),
    .bank_credit(bank_credit),
    .pick_valid(iq_pick_valid),
    .pick_index(iq_pick_index),
    .pick_bank(pick_bank),
    .pick_mask(pick_mask),
    .pick_clear(pick_clear),
    .picks_idle(picks_idle)
  );

  rpl_list_manager u_list_manager (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .list_block(list_block),
    .list_clear(list_clear),
    .pick_valid(iq_pick_valid),
    .pick_index(iq_pick_index),
    .pick_bank(pick_bank),
    .pick_mask(pick_mask),
    .payload_valid(iq_payload_valid),
    .payload_index(iq_payload_index),
    .payload_data(iq_payload_data),
    .fill_valid(dc_fill_valid),
    .fill_id(dc_fill_id),
    .c1_fill_set(c1_fill_set),
    .bank_credit(bank_credit),
    .mem_ce(mem_ce),
    .mem_we(mem_we),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_rdata(mem_rdata),
    .walk_busy(walk_busy),
    .offer_valid(offer_valid),
    .offer_payload(offer_payload),
    .offer_side(offer_side),
    .offer_entry(offer_entry),
    .accept_first(accept_first),
    .accept_second(accept_second),
    .take(take),
    .take_bank(take_bank),
    .take_entry(take_entry),
    .relink_valid(relink_valid),
    .relink_lane(relink_lane),
    .relink_entry(relink_entry),
    .lane_payload(iq_reissue_payload),
    .relink(relink),
    .lists_idle(lists_idle),
    .error_payload(error_payload),
    .error_fill(error_fill),
    .error_list(error_list)
  );

  rpl_reissue u_reissue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .reissue_block(reissue_block),
    .walk_busy(walk_busy),
    .offer_valid(offer_valid),
    .offer_payload(offer_payload),
    .offer_side(offer_side),
    .offer_entry(offer_entry),
    .accept_first(accept_first),
    .accept_second(accept_second),
    .reissue_ready(iq_reissue_ready),
    .reissue_retry(iq_reissue_retry),
    .reissue_valid(iq_reissue_valid),
    .reissue_thread(iq_reissue_thread),
    .reissue_payload(iq_reissue_payload),
    .take(take),
    .take_bank(take_bank),
    .take_entry(take_entry),
    .relink_valid(relink_valid),
    .relink_lane(relink_lane),
    .relink_entry(relink_entry),
    .relink(relink),
    .reissue_idle(reissue_idle)
  );

  // memories, bank b = 2 * thread + odd, 160 bits a bank
  rpl_payload_ram u_payload_t0_even_lo (
    .clk(clk),
    .ce(mem_ce[0]),
    .we(mem_we[0]),
    .addr(mem_addr[6:0]),
    .wdata(mem_wdata[63:0]),
    .rdata(mem_rdata[63:0]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  rpl_payload_ram u_payload_t0_even_hi (
    .clk(clk),
    .ce(mem_ce[0]),
    .we(mem_we[0]),
    .addr(mem_addr[6:0]),
    .wdata(mem_wdata[127:64]),
    .rdata(mem_rdata[127:64]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  rpl_link_ram u_link_t0_even (
    .clk(clk),
    .ce(mem_ce[0]),
    .we(mem_we[0]),
    .addr(mem_addr[6:0]),
    .wdata(mem_wdata[159:128]),
    .rdata(mem_rdata[159:128]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  rpl_payload_ram u_payload_t0_odd_lo (
    .clk(clk),
    .ce(mem_ce[1]),
    .we(mem_we[1]),
    .addr(mem_addr[13:7]),
    .wdata(mem_wdata[223:160]),
    .rdata(mem_rdata[223:160]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  rpl_payload_ram u_payload_t0_odd_hi (
    .clk(clk),
    .ce(mem_ce[1]),
    .we(mem_we[1]),
    .addr(mem_addr[13:7]),
    .wdata(mem_wdata[287:224]),
    .rdata(mem_rdata[287:224]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  rpl_link_ram u_link_t0_odd (
    .clk(clk),
    .ce(mem_ce[1]),
    .we(mem_we[1]),
    .addr(mem_addr[13:7]),
    .wdata(mem_wdata[319:288]),
    .rdata(mem_rdata[319:288]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  rpl_payload_ram u_payload_t1_even_lo (
    .clk(clk),
    .ce(mem_ce[2]),
    .we(mem_we[2]),
    .addr(mem_addr[20:14]),
    .wdata(mem_wdata[383:320]),
    .rdata(mem_rdata[383:320]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  rpl_payload_ram u_payload_t1_even_hi (
    .clk(clk),
    .ce(mem_ce[2]),
    .we(mem_we[2]),
    .addr(mem_addr[20:14]),
    .wdata(mem_wdata[447:384]),
    .rdata(mem_rdata[447:384]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  rpl_link_ram u_link_t1_even (
    .clk(clk),
    .ce(mem_ce[2]),
    .we(mem_we[2]),
    .addr(mem_addr[20:14]),
    .wdata(mem_wdata[479:448]),
    .rdata(mem_rdata[479:448]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  rpl_payload_ram u_payload_t1_odd_lo (
    .clk(clk),
    .ce(mem_ce[3]),
    .we(mem_we[3]),
    .addr(mem_addr[27:21]),
    .wdata(mem_wdata[543:480]),
    .rdata(mem_rdata[543:480]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  rpl_payload_ram u_payload_t1_odd_hi (
    .clk(clk),
    .ce(mem_ce[3]),
    .we(mem_we[3]),
    .addr(mem_addr[27:21]),
    .wdata(mem_wdata[607:544]),
    .rdata(mem_rdata[607:544]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  rpl_link_ram u_link_t1_odd (
    .clk(clk),
    .ce(mem_ce[3]),
    .we(mem_we[3]),
    .addr(mem_addr[27:21]),
    .wdata(mem_wdata[639:608]),
    .rdata(mem_rdata[639:608]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  // test data in the order of the failing set
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bist_payload_rdata[128 * bank +: 128] = mem_rdata[160 * bank +: 128];
      bist_link_rdata[32 * bank +: 32] = mem_rdata[160 * bank + 128 +: 32];
    end
  end

  assign unit_idle = slots_idle & rows_idle & picks_idle & lists_idle & reissue_idle;

  rpl_mbist u_mbist (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(bist_start),
    .unit_idle(unit_idle),
    .grant_block(grant_block),
    .pick_block(pick_block),
    .list_block(list_block),
    .reissue_block(reissue_block),
    .list_clear(list_clear),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .payload_rdata(bist_payload_rdata),
    .link_rdata(bist_link_rdata),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .fail_mask(bist_fail_mask)
  );

  // register ring
  rpl_ring_core u_ring_core (
    .clk(clk),
    .rst(rst),
    .start_request(start_request),
    .start_ack(start_ack),
    .start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_mask(bist_fail_mask),
    .error_response(error_response),
    .error_payload(error_payload),
    .error_fill(error_fill),
    .error_list(error_list),
    .error_grant(error_grant),
    .status_request(status_request),
    .status_word(status_word),
    .status_ack(status_ack),
    .clear_mask(clear_mask)
  );

  rpl_ring_node #(
    .SLOTS(SLOTS),
    .NODE_ID(NODE_ID)
  ) u_ring_node (
    .clk(ring_clk),
    .rst(ring_rst),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_flit(ring_in_flit),
    .ring_out_valid(ring_out_valid),
    .ring_out_flit(ring_out_flit),
    .start_request(start_request),
    .start_ack(start_ack),
    .status_request(status_request),
    .status_word(status_word),
    .status_ack(status_ack),
    .clear_mask(clear_mask)
  );

endmodule
