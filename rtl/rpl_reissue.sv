module rpl_reissue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         reissue_block,

  input  logic [1:0]   offer_valid,
  input  logic [255:0] offer_payload,
  output logic [1:0]   offer_ready,

  input  logic [1:0]   reissue_ready,
  output logic [1:0]   reissue_valid,
  output logic [1:0]   reissue_thread,
  output logic [255:0] reissue_payload,

  output logic         reissue_idle
);

  // lane of each thread
  // a thread stays on one lane while it has a micro-op there, so its transfers keep the offer order and it never
  // shows on both lanes at once. with both lanes empty, thread 0 avoids a lane that was not ready in the last cycle.
  logic [1:0] ready_seen;
  logic       swap;
  logic [1:0] skid_valid [2];
  logic [1:0] room;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= reissue_ready;
    end
  end

  assign swap = reissue_valid[0] ? reissue_thread[0] : (reissue_valid[1] ? ~reissue_thread[1] : ~ready_seen[0] & ready_seen[1]);

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      room[l] = ~skid_valid[l][1];
    end
  end

  assign offer_ready[0] = (swap ? room[1] : room[0]) & ~reissue_block;
  assign offer_ready[1] = (swap ? room[0] : room[1]) & ~reissue_block;

  // lanes
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic         thread;
    logic         push;
    logic         pop;
    logic [127:0] incoming;
    logic [127:0] output_payload;
    logic [127:0] skid_first;
    logic [127:0] skid_second;
    logic [2:0]   enable;
    logic [2:0]   gated_clk;

    assign thread = swap ^ l[0];
    assign push = offer_valid[thread] & offer_ready[thread];
    assign pop = reissue_valid[l] & reissue_ready[l];
    assign incoming = offer_payload[128*thread +: 128];

    assign enable[0] = (pop & (skid_valid[l][0] | push)) | (~reissue_valid[l] & push) | rst;
    assign enable[1] = (pop & (skid_valid[l][1] | (skid_valid[l][0] & push))) | (~pop & reissue_valid[l] & ~skid_valid[l][0] & push) | rst;
    assign enable[2] = (~pop & skid_valid[l][0] & ~skid_valid[l][1] & push) | rst;

    for (genvar r = 0; r < 3; r++) begin : g_gate
      rpl_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable[r]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk[r])
      );
    end

    always_ff @(posedge gated_clk[0]) begin
      output_payload <= skid_valid[l][0] ? skid_first : incoming;
    end

    always_ff @(posedge gated_clk[1]) begin
      skid_first <= skid_valid[l][1] ? skid_second : incoming;
    end

    always_ff @(posedge gated_clk[2]) begin
      skid_second <= incoming;
    end

    assign reissue_payload[128*l +: 128] = output_payload;

    always_ff @(posedge clk) begin
      if (rst) begin
        reissue_valid[l] <= 1'b0;
        skid_valid[l] <= '0;
        reissue_thread[l] <= l[0];
      end else begin
        if (push & ~pop) begin
          reissue_valid[l] <= 1'b1;
          skid_valid[l] <= {skid_valid[l][0], reissue_valid[l]};
        end
        if (pop & ~push) begin
          reissue_valid[l] <= skid_valid[l][0];
          skid_valid[l] <= {1'b0, skid_valid[l][1]};
        end
        if (push) begin
          reissue_thread[l] <= thread;
        end
      end
    end
  end

  assign reissue_idle = ~|reissue_valid;

endmodule
