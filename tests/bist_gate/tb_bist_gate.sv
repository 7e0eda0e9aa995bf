`timescale 1ns/1ps

module tb_bist_gate;

  localparam real  CORE_HALF = 0.588;
  localparam real  RING_HALF = 2.0;
  localparam int   NODE = 5;
  localparam int   REG_ID = 8'h00;
  localparam int   REG_BIST_CTRL = 8'h01;
  localparam int   REG_BIST_STATUS = 8'h02;
  localparam int   REG_ERROR = 8'h03;
  localparam int   RESET_RING_EDGES = 16;
  localparam int   SETTLE_RING_CYCLES = 48;
  localparam int   POLL_GAP = 32;
  localparam int   POLL_LIMIT = 200;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_flit = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_flit;
  logic [3:0]   iq_load_grant;
  logic [3:0]   iq_pick_valid;
  logic [1:0]   iq_reissue_valid;
  int           failures = 0;
  int           core_cycles = 0;

  always #(CORE_HALF) clk = !clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  always @(posedge clk) begin
    core_cycles <= core_cycles + 1;
  end

  // every core input idle, scan off
  novara_rpl dut (
    .clk(clk),
    .iq_wake_valid('0),
    .iq_wake_index('0),
    .iq_wake_load('0),
    .iq_wake_vector('0),
    .iq_entry_thread('0),
    .iq_load_grant(iq_load_grant),
    .iq_cancel_vector(),
    .iq_pick_valid(iq_pick_valid),
    .iq_pick_index(),
    .iq_payload_valid('0),
    .iq_payload_index('0),
    .iq_payload_data('0),
    .iq_reissue_valid(iq_reissue_valid),
    .iq_reissue_thread(),
    .iq_reissue_payload(),
    .iq_reissue_ready('0),
    .dc_resp_valid('0),
    .dc_resp_hit('0),
    .dc_resp_fill_id('0),
    .dc_fill_valid('0),
    .dc_fill_id('0),
    .ring_in_valid(ring_in_valid),
    .ring_in_flit(ring_in_flit),
    .ring_out_valid(ring_out_valid),
    .ring_out_flit(ring_out_flit),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n)
  );

  function automatic logic [47:0] request(logic write, int address, logic [31:0] data);
    return {1'b0, write, 6'(NODE), 8'(address), data};
  endfunction

  // a flit driven in one ring cycle leaves in the next
  task automatic ring_access(logic write, int address, logic [31:0] data, output logic [31:0] reply);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_flit = request(write, address, data);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_flit = '0;
    reply = ring_out_flit[31:0];
    if (ring_out_valid !== 1'b1 || ring_out_flit[47:32] !== {1'b1, write, 6'(NODE), 8'(address)}) begin
      failures++;
      $error("register %0d %s: ring output valid %b, flit %h", address, write ? "write" : "read", ring_out_valid,
             ring_out_flit);
    end else if ($isunknown(reply)) begin
      failures++;
      $error("register %0d reads %h", address, reply);
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] status;
    int polls;
    int start;

    // both resets together, long enough for the ring node to clear its start request before the core leaves reset
    repeat (RESET_RING_EDGES) @(posedge ring_clk);
    #0.1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // status copies are renewed at least every 16 ring cycles
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
    if ($isunknown({iq_load_grant, iq_pick_valid, iq_reissue_valid})) begin
      failures++;
      $error("unknown core outputs after reset: grant %b pick %b reissue %b", iq_load_grant, iq_pick_valid,
             iq_reissue_valid);
    end

    ring_access(1'b0, REG_ID, '0, data);
    if (data[31:24] !== 8'h52 || data[5:0] !== 6'(NODE)) begin
      failures++;
      $error("ID reads %h", data);
    end
    ring_access(1'b0, REG_BIST_STATUS, '0, status);
    if (status !== 32'h0) begin
      failures++;
      $error("BIST_STATUS reads %h after reset", status);
    end

    // start and poll until done
    start = core_cycles;
    ring_access(1'b1, REG_BIST_CTRL, 32'h1, data);
    status = '0;
    for (polls = 0; polls < POLL_LIMIT && status[1] !== 1'b1 && failures == 0; polls++) begin
      repeat (POLL_GAP) @(negedge ring_clk);
      ring_access(1'b0, REG_BIST_STATUS, '0, status);
    end
    $display("BIST_STATUS %h after %0d core cycles", status, core_cycles - start);

    if (status[1] !== 1'b1) begin
      failures++;
      $error("BIST not done after %0d polls", polls);
    end else if (status[2] !== 1'b0) begin
      failures++;
      $error("BIST failed, macros %b", status[27:16]);
    end
    ring_access(1'b0, REG_ERROR, '0, data);
    if (data !== 32'h0) begin
      failures++;
      $error("ERROR reads %h after BIST", data);
    end
    if ($isunknown({iq_load_grant, iq_pick_valid, iq_reissue_valid})) begin
      failures++;
      $error("unknown core outputs after BIST: grant %b pick %b reissue %b", iq_load_grant, iq_pick_valid,
             iq_reissue_valid);
    end

    if (failures == 0) begin
      $display("BIST PASS: twelve macros tested in %0d core cycles", core_cycles - start);
    end else begin
      $display("BIST FAIL: %0d errors", failures);
    end
    $finish;
  end

endmodule
