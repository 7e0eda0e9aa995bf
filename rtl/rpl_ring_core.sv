module rpl_ring_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        start_request,
  output logic        start_ack,
  output logic        start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [11:0] bist_fail_mask,
  input  logic        error_response,
  input  logic        error_payload,
  input  logic        error_fill,
  input  logic        error_list,
  input  logic        error_grant,
  output logic        status_request,
  output logic [19:0] status_word,
  input  logic        status_ack,
  input  logic [4:0]  clear_mask
);

  logic       start_request_synced;
  logic       status_ack_synced;
  logic [4:0] errors;
  logic [3:0] settle_count;
  logic       settled;
  logic       load;
  logic       clear;
  logic       clear_armed;

  // crossings from the ring
  rpl_sync #(
    .WIDTH(1)
  ) u_start_request_sync (
    .clk(clk),
    .data_in(start_request),
    .data_out(start_request_synced)
  );

  rpl_sync #(
    .WIDTH(1)
  ) u_status_ack_sync (
    .clk(clk),
    .data_in(status_ack),
    .data_out(status_ack_synced)
  );

  // start handshake
  // a request is taken only once settled. a ring that entered reset just before the core left it clears its
  // power-up request at its next edge, and the synchronizer, which has no reset, carries it two cycles more.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_ack <= 1'b0;
      start <= 1'b0;
    end else begin
      start_ack <= start_request_synced && settled;
      start <= start_request_synced && settled && !start_ack;
    end
  end

  // sticky errors, cleared by ring writes
  // the ring node holds clear_mask from the status copy that it acknowledges until its next copy, so the mask is
  // steady in the one cycle in which the acknowledge is first seen with the request still up
  assign clear = status_request && status_ack_synced && clear_armed;

  // The first copy after a core reset carries clears written before the reset, or while only the copy from
  // before it could be read, so it clears nothing: the reset has cleared those bits, and later errors stay.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_armed <= 1'b0;
    end else if (status_request && status_ack_synced) begin
      clear_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~({5{clear}} & clear_mask)) | {error_grant, error_list, error_fill, error_payload, error_response};
    end
  end

  // a reset can drop the request while the ring still sees it high for up to three ring cycles,
  // so the word is not renewed until 15 cycles after the reset
  assign settled = settle_count == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  // status handshake
  assign load = settled && !status_request && !status_ack_synced;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
    end else if (load) begin
      status_request <= 1'b1;
    end else if (status_ack_synced) begin
      status_request <= 1'b0;
    end
  end

  // held without reset, because the ring may still be taking it when a core reset begins
  always_ff @(posedge clk) begin
    if (load) begin
      status_word <= {errors, bist_fail_mask, bist_fail, bist_done, bist_busy};
    end
  end

endmodule
