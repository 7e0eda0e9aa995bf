`timescale 1ns/1ps

module tb_x_reset;

  localparam real CORE_HALF = 0.588;
  localparam real RING_HALF = 2.0;
  localparam int  RESET_EDGES = 4;
  localparam int  CHECK_CYCLES = 200;
  localparam real TIME_LIMIT = 2000.0;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         core_checking = 1'b0;
  logic         ring_checking = 1'b0;
  logic [3:0]   iq_load_grant;
  logic [127:0] iq_cancel_vector;
  logic [3:0]   iq_pick_valid;
  logic [27:0]  iq_pick_index;
  logic [1:0]   iq_reissue_valid;
  logic [1:0]   iq_reissue_thread;
  logic [255:0] iq_reissue_payload;
  logic         ring_out_valid;
  logic [47:0]  ring_out_flit;
  logic [15:0]  scan_out;
  logic [31:0]  signature = '0;
  int           failures = 0;
  int           core_checks = 0;
  int           ring_checks = 0;

  // In a stitched netlist each scan_out is the last flop of its chain, and most chains end on a flop without
  // reset, so a netlist run leaves scan_out, a shift-mode output, out of the check.
  bit           scan_checked = !$test$plusargs("stitched");

  always #(CORE_HALF) clk = !clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  // every input idle
  novara_rpl dut (
    .clk(clk),
    .iq_wake_valid('0),
    .iq_wake_index('0),
    .iq_wake_load('0),
    .iq_wake_vector('0),
    .iq_entry_thread('0),
    .iq_load_grant(iq_load_grant),
    .iq_cancel_vector(iq_cancel_vector),
    .iq_pick_valid(iq_pick_valid),
    .iq_pick_index(iq_pick_index),
    .iq_payload_valid('0),
    .iq_payload_index('0),
    .iq_payload_data('0),
    .iq_reissue_valid(iq_reissue_valid),
    .iq_reissue_thread(iq_reissue_thread),
    .iq_reissue_payload(iq_reissue_payload),
    .iq_reissue_ready('0),
    .dc_resp_valid('0),
    .dc_resp_hit('0),
    .dc_resp_fill_id('0),
    .dc_fill_valid('0),
    .dc_fill_id('0),
    .ring_in_valid(1'b0),
    .ring_in_flit('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_flit(ring_out_flit),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n)
  );

  // each reset is held for its minimum and released, then the domain needs two edges to leave reset
  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    core_checking = 1'b1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    ring_checking = 1'b1;
  end

  // the folded outputs let runs from other start states be compared
  always @(negedge clk) begin
    if (core_checking) begin
      core_checks <= core_checks + 1;
      signature <= {signature[30:0], signature[31]}
                   ^ 32'({iq_load_grant, iq_pick_valid, iq_reissue_valid, ^iq_cancel_vector, ^(scan_out & {16{scan_checked}}),
                          ring_out_valid});
      if ($isunknown({iq_load_grant, iq_cancel_vector, iq_pick_valid, iq_reissue_valid, scan_out & {16{scan_checked}}})) begin
        failures <= failures + 1;
        $error("unknown core output at %0.3f ns: grant %b pick %b reissue %b scan %b cancel %h", $realtime,
               iq_load_grant, iq_pick_valid, iq_reissue_valid, scan_out, iq_cancel_vector);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checks <= ring_checks + 1;
      if ($isunknown(ring_out_valid)) begin
        failures <= failures + 1;
        $error("unknown ring_out_valid at %0.3f ns", $realtime);
      end
    end
  end

  initial begin
    wait (core_checking && ring_checking);
    repeat (CHECK_CYCLES) @(posedge clk);
    if (core_checks == 0 || ring_checks == 0) begin
      $error("no output was checked");
    end else if (failures == 0) begin
      $display("X_RESET PASS: %0d core and %0d ring cycles checked, signature %h", core_checks, ring_checks,
               signature);
    end else begin
      $display("X_RESET FAIL: %0d unknown samples", failures);
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $error("time limit reached before the checks ended");
    $finish;
  end

endmodule
