`timescale 1ns/1ps

module tb_scan_shift;

  localparam int  CHAINS = 16;
  localparam int  PATTERN_BITS = 96;
  localparam real SHIFT_HALF = 5.0;

  logic                clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  int                  lengths [CHAINS];
  int                  longest = 0;
  logic                sent [CHAINS][$];
  int                  checked [CHAINS];
  int                  wrong [CHAINS];
  int                  unknown [CHAINS];
  int                  failures = 0;

  // both chains shift on the same edges, as both clocks are 100 MHz in shift
  always #(SHIFT_HALF) clk = !clk;
  always #(SHIFT_HALF) ring_clk = !ring_clk;

  novara_rpl dut (
    .clk(clk),
    .iq_wake_valid('0),
    .iq_wake_index('0),
    .iq_wake_load('0),
    .iq_wake_vector('0),
    .iq_entry_thread('0),
    .iq_load_grant(),
    .iq_cancel_vector(),
    .iq_pick_valid(),
    .iq_pick_index(),
    .iq_payload_valid('0),
    .iq_payload_index('0),
    .iq_payload_data('0),
    .iq_reissue_valid(),
    .iq_reissue_thread(),
    .iq_reissue_payload(),
    .iq_reissue_ready('0),
    .dc_resp_valid('0),
    .dc_resp_hit('0),
    .dc_resp_fill_id('0),
    .dc_fill_valid('0),
    .dc_fill_id('0),
    .ring_in_valid(1'b0),
    .ring_in_flit('0),
    .ring_out_valid(),
    .ring_out_flit(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1)
  );

  // pattern bit of a chain, different for every chain and cycle
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mixed;
    mixed = 32'(chain) * 32'h9e37_79b9 ^ 32'(cycle) * 32'h85eb_ca6b;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'hc2b2_ae35;
    return mixed[16];
  endfunction

  initial begin
    string path;
    int    file;
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "no +lengths=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    foreach (lengths[chain]) begin
      if ($fscanf(file, "%d", lengths[chain]) != 1 || lengths[chain] < 1) begin
        $fatal(1, "%s gives no length for chain %0d", path, chain);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    $fclose(file);
  end

  // drive the bit of edge k ahead of it, and check the output after edge k
  initial begin
    int cycle;
    #1;
    for (cycle = 1; cycle <= longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
        sent[chain].push_back(scan_in[chain]);
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        first = cycle - lengths[chain] + 1;
        if (first < 1) begin
          continue;
        end
        // SDFH has only QN, so each flop inverts
        expected = sent[chain][first - 1] ^ lengths[chain][0];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (scan_out[chain] !== expected) begin
          wrong[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < PATTERN_BITS || wrong[chain] != 0 || unknown[chain] != 0) begin
        failures++;
        $error("chain %0d of %0d flops: %0d of %0d bits wrong, %0d unknown", chain, lengths[chain], wrong[chain],
               checked[chain], unknown[chain]);
      end else begin
        $display("chain %0d of %0d flops: %0d bits shifted through", chain, lengths[chain], checked[chain]);
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, longest + PATTERN_BITS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
