diff --git a/tb/rpl_ring_model.sv b/tb/rpl_ring_model.sv
index d4f8f37..573b7f2 100644
--- a/tb/rpl_ring_model.sv
+++ b/tb/rpl_ring_model.sv
@@ -4,6 +4,7 @@ package rpl_ring_pkg;
   localparam int REG_BIST_CTRL = 1;
   localparam int REG_BIST_STATUS = 2;
   localparam int REG_ERROR = 3;
+  localparam int REVISION = 1;
 
   // copies of core registers may lag by a handshake
   localparam int COPY_WINDOW = 48;
@@ -37,6 +38,12 @@ package rpl_ring_pkg;
     int        passes;
     bit        trace;
 
+    // exact ERROR copies from the bench's handshake model, once both domains have been reset
+    bit        error_exact;
+    bit        error_unchecked;
+    bit [4:0]  error_copy;
+    bit [4:0]  want_error;
+
     function new(int node_id);
       node = node_id;
       slots = 0;
@@ -48,6 +55,8 @@ package rpl_ring_pkg;
       control_maybe = 0;
       answers = 0;
       passes = 0;
+      error_exact = 0;
+      error_unchecked = 0;
     endfunction
 
     function void fail(string text);
@@ -93,6 +102,7 @@ package rpl_ring_pkg;
       want_flit = flit;
       want_answer = valid && !flit[47] && flit[45:40] == 6'(node);
       want_tag = tag;
+      want_error = error_copy;
       if (want_answer && flit[46] && flit[39:32] == REG_BIST_CTRL && flit[0]) control_maybe = 1;
     endfunction
 
@@ -131,7 +141,8 @@ package rpl_ring_pkg;
             slots = data[23:16];
             if (slots < 12 || slots > 20) fail($sformatf("ID address gives SLOTS %0d", slots));
           end
-          if (data != {8'h52, 8'(slots), 10'd0, 6'(node)}) fail($sformatf("ID address reads %h", data));
+          if (data[11:8] != REVISION) fail($sformatf("ID revision field reads %0d, expected %0d", data[11:8], REVISION));
+          else if (data != {8'h52, 8'(slots), 4'd0, 4'(REVISION), 2'd0, 6'(node)}) fail($sformatf("ID address reads %h", data));
         end
         REG_BIST_CTRL: begin
           if (trace) $display("ring cycle %0d BIST_CTRL reads %h", cycle, data);
@@ -145,7 +156,10 @@ package rpl_ring_pkg;
             fail($sformatf("BIST_STATUS reads %h, expected %h", data, status_now));
         end
         REG_ERROR: begin
-          if (!copy_matches(data, error_now, error_old, error_until))
+          if (error_unchecked) begin
+          end else if (error_exact) begin
+            if (data != 32'(want_error)) fail($sformatf("ERROR reads %h, expected %h", data, want_error));
+          end else if (!copy_matches(data, error_now, error_old, error_until))
             fail($sformatf("ERROR reads %h, expected %h", data, error_now));
         end
         default: if (data != 0) fail($sformatf("address %h reads %h", address, data));
diff --git a/tb/tb_novara_rpl.sv b/tb/tb_novara_rpl.sv
index 5a0c06f..300adbb 100644
--- a/tb/tb_novara_rpl.sv
+++ b/tb/tb_novara_rpl.sv
@@ -95,6 +95,8 @@ module tb_novara_rpl;
 
   bit failed = 0;
   bit trace = 0;
+  // ERROR reads left unchecked against the handshake model, so that a directed case decides
+  bit error_reads_loose = 0;
   string fault = "";
 
   function automatic void bench_fail(string text);
@@ -123,16 +125,35 @@ module tb_novara_rpl;
   endfunction
 
   // clocks, with random phases
+  // no edge of one clock falls on an edge of the other, where the specification leaves a synchronizer's outcome open
+  int core_start_ps = -1;
+
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
     clk = 0;
-    #(0.05 + ($urandom % 1000) * 0.001 * period_ns);
+    core_start_ps = $rtoi((0.05 + ($urandom % 1000) * 0.001 * period_ns) * 1000.0 + 0.5);
+    #(core_start_ps * 0.001);
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
   initial begin
+    int ring_start_ps;
+    int step;
+    int core_half;
+    int ring_half;
     ring_clk = 0;
-    #(0.05 + ($urandom % 1000) * 0.001 * ring_period_ns);
+    ring_start_ps = $rtoi((0.05 + ($urandom % 1000) * 0.001 * ring_period_ns) * 1000.0 + 0.5);
+    wait (core_start_ps >= 0);
+    core_half = $rtoi(period_ns * 500.0 + 0.5);
+    ring_half = $rtoi(ring_period_ns * 500.0 + 0.5);
+    step = core_half;
+    for (int rest = ring_half; rest != 0;) begin
+      int next = step % rest;
+      step = rest;
+      rest = next;
+    end
+    if ((core_start_ps - ring_start_ps) % step == 0) ring_start_ps++;
+    #(ring_start_ps * 0.001);
     forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
   end
 
@@ -156,6 +177,144 @@ module tb_novara_rpl;
     ring_edges <= ring_edges + 1;
   end
 
+  // status handshake and error register, edge by edge as the specification gives them
+  bit        status_request_model = 0;
+  bit [1:0]  status_ack_seen = 0;
+  int        status_settle = 0;
+  bit [4:0]  errors_model = 0;
+  bit [4:0]  status_word_model = 0;
+  bit [1:0]  status_request_seen = 0;
+  bit        status_ack_model = 0;
+  bit [4:0]  clear_pending_model = 0;
+  bit [4:0]  clear_mask_model = 0;
+  bit [4:0]  error_copy_model = 0;
+  bit [4:0]  error_due [int];
+  int        copy_cycle_last = -100;
+  bit        reset_since_copy = 1;
+  int        clears_applied = 0;
+  int        clears_error_wins = 0;
+  bit        clear_armed_model = 0;
+  int        clears_unarmed = 0;
+  int        core_reset_last = -100;
+  bit        ring_reset_since_core = 0;
+  int        first_copy_after_reset = -100;
+  int        first_clear_earliest = 1000;
+  int        first_clear_latest = -1;
+  bit        error_write_core_in_reset = 0;
+  real       core_edge_time = 0;
+  int        core_edge_ends = 0;
+  real       ring_edge_time = 0;
+  int        ring_edge_ends = 0;
+
+  // errors that the bench causes, by the core cycle that records them
+  function automatic void expect_error(int at, bit [4:0] bits);
+    error_due[at] = (error_due.exists(at) ? error_due[at] : 5'd0) | bits;
+  endfunction
+
+  // the ring cycle in progress at this moment
+  function automatic int ring_cycle_now();
+    return ring_clk ? ring_cycle : ring_cycle - 1;
+  endfunction
+
+  always @(posedge clk) begin
+    int n;
+    bit in_reset;
+    bit clear;
+    bit [4:0] fresh;
+    n = cycle - 1;
+    in_reset = !core_sample1;
+    clear = status_request_model && status_ack_seen[1];
+    fresh = error_due.exists(n) ? error_due[n] : 5'd0;
+    core_edge_time = $realtime;
+    core_edge_ends = n;
+    error_due.delete(n);
+    status_ack_seen <= {status_ack_seen[0], status_ack_model};
+    if (in_reset) begin
+      status_request_model <= 0;
+      status_settle <= 0;
+      errors_model <= 0;
+      clear_armed_model <= 0;
+      core_reset_last = n;
+      ring_reset_since_core = 0;
+      reset_since_copy = 1;
+    end else begin
+      if (status_settle < 15) status_settle <= status_settle + 1;
+      if (status_settle == 15 && !status_request_model && !status_ack_seen[1]) begin
+        status_request_model <= 1;
+        status_word_model <= errors_model;
+      end else if (status_ack_seen[1])
+        status_request_model <= 0;
+      errors_model <= (errors_model & ~(clear && clear_armed_model ? clear_mask_model : 5'd0)) | fresh;
+      if (clear) clear_armed_model <= 1;
+      if (trace && fresh != 0) $display("core cycle %0d: errors %b recorded", n, fresh);
+
+      // the first clear cycle after a core reset clears nothing
+      if (clear && !clear_armed_model) begin
+        if (clear_mask_model != 0) clears_unarmed++;
+        if (trace) $display("core cycle %0d: first clear cycle after the core reset ending in %0d, clear %b not applied", n,
+                            core_reset_last, clear_mask_model);
+        if (!ring_reset_since_core) begin
+          if (n - core_reset_last < first_clear_earliest) first_clear_earliest = n - core_reset_last;
+          if (n - core_reset_last > first_clear_latest) first_clear_latest = n - core_reset_last;
+          if (n - core_reset_last < 25 || n - core_reset_last > 29)
+            bench_fail($sformatf("core cycle %0d: first clear cycle after a core reset is E + %0d, outside E + 25 to E + 29", n,
+                                 n - core_reset_last));
+        end
+      end else if (clear) begin
+        if (clear_mask_model != 0) clears_applied++;
+        if ((clear_mask_model & fresh) != 0) clears_error_wins++;
+        if (trace && clear_mask_model != 0)
+          $display("ring cycle %0d core cycle %0d: clear %b, errors %b, recorded now %b", ring_cycle_now(), n,
+                   clear_mask_model, errors_model, fresh);
+      end
+    end
+  end
+
+  always @(posedge ring_clk) begin
+    int r;
+    bit in_reset;
+    bit capture;
+    bit write;
+    bit [4:0] data;
+    r = ring_cycle - 1;
+    in_reset = !ring_sample1;
+    capture = status_request_seen[1] && !status_ack_model;
+    write = ring_in_valid && ring_in_flit[47:46] == 2'b01 && ring_in_flit[45:40] == 6'(NODE)
+            && ring_in_flit[39:32] == 8'(REG_ERROR);
+    data = ring_in_flit[4:0];
+    ring_edge_time = $realtime;
+    ring_edge_ends = r;
+    status_request_seen <= {status_request_seen[0], status_request_model};
+    if (in_reset) begin
+      status_ack_model <= 0;
+      clear_pending_model <= 0;
+      error_copy_model <= 0;
+      ring_reset_since_core = 1;
+      reset_since_copy = 1;
+    end else begin
+      status_ack_model <= status_request_seen[1];
+      if (write) error_write_core_in_reset = !core_sample1;
+      if (capture && status_request_model && !clear_armed_model) first_copy_after_reset = r;
+      if (capture) begin
+        if (!reset_since_copy && r - copy_cycle_last != 6)
+          bench_fail($sformatf("ring cycle %0d: copy %0d ring cycles after the copy of %0d, with no reset between", r,
+                               r - copy_cycle_last, copy_cycle_last));
+        reset_since_copy = !status_request_model;
+        clear_mask_model <= clear_pending_model;
+        error_copy_model <= status_word_model;
+        clear_pending_model <= write ? data : 5'd0;
+        copy_cycle_last = r;
+        if (trace) $display("ring cycle %0d: copy of %b carries clear %b", r, status_word_model, clear_pending_model);
+      end else if (write)
+        clear_pending_model <= clear_pending_model | data;
+    end
+  end
+
+  // a copy is taken in the ring cycle in progress
+  function automatic bit copy_now();
+    return ring_sample1 && status_request_seen[1] && !status_ack_model;
+  endfunction
+
   // knobs
   int  alloc_pct = 0;
   int  alloc_per_cycle = 0;
@@ -188,6 +347,10 @@ module tb_novara_rpl;
   bit  load_error_once = 0;
   bit [3:0] wake_load_extra = 0;
   int  ring_noise_pct = 0;
+  bit  noise_error_writes = 0;
+  int  fill_error_pct = 0;
+  bit  fill_error_force = 0;
+  int  fill_error_now = -1;
 
   function automatic void quiet_knobs();
     alloc_pct = 0;
@@ -382,6 +545,15 @@ module tb_novara_rpl;
   int        ring_request_tag [$];
   int        ring_next_tag = 0;
   bit        ring_access_after_reset = 0;
+  int        request_cycle [int];
+
+  // requests held until the ring cycle that follows the last copy by phase_offset, then sent back to back
+  bit [47:0] phased_flit [$];
+  int        phased_tag [$];
+  int        phased_offset = 0;
+  int        phased_cycle = -1;
+  bit [47:0] after_ring_reset_flit = '0;
+  bit        after_ring_reset_set = 0;
 
   function automatic int free_entries();
     int count = 0;
@@ -653,6 +825,7 @@ module tb_novara_rpl;
       dc_fill_id[7:4] = 4'(double_fill);
       fill_declared[1] = 1'b1;
       double_fill = -1;
+      expect_error(n + 2, 5'h04);
     end
     for (int j = 0; j < 2 && j < chosen.size(); j++) begin
       int f = chosen[j];
@@ -674,11 +847,27 @@ module tb_novara_rpl;
             dc_fill_valid[j] = 1'b1;
             dc_fill_id[4*j +: 4] = 4'(f);
             fill_declared[j] = 1'b1;
+            expect_error(n + 2, 5'h04);
             if (trace) $display("%0d fill %0d as a protocol error", n, f);
             break;
           end
         fill_error_at[f] = -1;
       end
+
+    // random traffic: a fill of an ID that is neither outstanding nor named in this cycle
+    fill_error_now = -1;
+    if ((fill_error_force || (fill_error_pct > 0 && chance(fill_error_pct))) && !dc_fill_valid[1]) begin
+      int f = int'(rand32() % 16);
+      if (!dc_out[f] && !dc_returned_now[f] && fill_force[f] < 0 && fill_error_at[f] < 0) begin
+        int j = dc_fill_valid[0] ? 1 : 0;
+        fill_error_force = 0;
+        dc_fill_valid[j] = 1'b1;
+        dc_fill_id[4*j +: 4] = 4'(f);
+        fill_declared[j] = 1'b1;
+        fill_error_now = f;
+        expect_error(n + 2, 5'h04);
+      end
+    end
   endfunction
 
   // checked on the driven ports, apart from the choice above: a fill returns a generation that a response
@@ -734,7 +923,7 @@ module tb_novara_rpl;
     if (options.size() == 0 && chance(merge_pct))
       for (int f = 0; f < 16; f++) if (dc_out[f] && fill_force[f] < 0) options.push_back(f);
     if (options.size() == 0)
-      for (int f = 0; f < 16; f++) if (!dc_out[f] && fill_force[f] < 0) options.push_back(f);
+      for (int f = 0; f < 16; f++) if (!dc_out[f] && fill_force[f] < 0 && f != fill_error_now) options.push_back(f);
     if (options.size() == 0)
       for (int f = 0; f < 16; f++) if (dc_out[f]) options.push_back(f);
     return options[rand32() % options.size()];
@@ -759,6 +948,7 @@ module tb_novara_rpl;
         if (uop_drop_response.exists(serial)) begin
           uop_drop_response.delete(serial);
           hit = 1;
+          expect_error(n + 2, 5'h01);
         end else begin
           dc_resp_valid[k] = 1'b1;
           dc_resp_hit[k] = hit;
@@ -1218,6 +1408,7 @@ module tb_novara_rpl;
     if (load_error_once) begin
       load_error_once = 0;
       wake_load_extra[port] = 1'b1;
+      expect_error(n + 1, 5'h10);
       core_error_now |= 32'h10;
       ring.set_error(core_error_now);
     end
@@ -1271,7 +1462,8 @@ module tb_novara_rpl;
     end
     if (kind < 6) return make_flit(1, rand32() % 2, NODE, int'(rand32() % 256), data);
     address = chance(70) ? int'(rand32() % 4) : int'(rand32() % 256);
-    if (address == REG_BIST_CTRL || chance(60)) return make_flit(0, 0, NODE, address, data);
+    if (address == REG_BIST_CTRL || chance(60) || (address == REG_ERROR && !noise_error_writes))
+      return make_flit(0, 0, NODE, address, data);
     return make_flit(0, 1, NODE, address, data);
   endfunction
 
@@ -1310,17 +1502,28 @@ module tb_novara_rpl;
     end
     if (ring_access_after_reset && ring_cycle == ring_exit_cycle) begin
       valid = 1;
-      flit = make_flit(0, 0, NODE, REG_ID, rand32());
+      flit = after_ring_reset_set ? after_ring_reset_flit : make_flit(0, 0, NODE, REG_ID, rand32());
+      after_ring_reset_set = 0;
+    end else if (phased_flit.size() > 0 && (phased_cycle >= 0 || ring_cycle - (copy_now() ? ring_cycle : copy_cycle_last) == phased_offset)) begin
+      valid = 1;
+      if (phased_cycle < 0) phased_cycle = ring_cycle;
+      flit = phased_flit.pop_front();
+      tag = phased_tag.pop_front();
+      request_cycle[tag] = ring_cycle;
     end else if (ring_request.size() > 0) begin
       valid = 1;
       flit = ring_request.pop_front();
       tag = ring_request_tag.pop_front();
+      request_cycle[tag] = ring_cycle;
     end else if (chance(ring_noise_pct)) begin
       valid = 1;
       flit = ring_noise_flit();
     end
     ring_in_valid = valid;
     ring_in_flit = flit;
+    ring.error_exact = core_reset_count > 0 && ring_reset_count > 0;
+    ring.error_unchecked = error_reads_loose;
+    ring.error_copy = error_copy_model;
     ring.drive(valid, flit, tag);
     if (ring.errors.size() > 0) bench_fail(ring.errors[0]);
     ring_cycle++;
@@ -2666,6 +2869,8 @@ module tb_novara_rpl;
       extra_wake_count = pick_range(1, 8);
       ring_noise_pct = pick_range(10, 90);
       fill_next_pct = pick_range(10, 40);
+      noise_error_writes = 1;
+      fill_error_pct = 1;
 
       // wide wakes over a full queue give long backlogs of pickable entries of many ages
       if (phase % 3 == 1) begin
@@ -2678,7 +2883,24 @@ module tb_novara_rpl;
         fill_max = 120;
       end
       cycles(pick_range(400, 700));
+      clear_readback();
     end
+    noise_error_writes = 0;
+    fill_error_pct = 0;
+  endtask
+
+  // a clear of every bit in traffic, read back once it must show
+  task automatic clear_readback();
+    bit [31:0] data;
+    int percent = fill_error_pct;
+    bit made;
+    fill_error_pct = 0;
+    traffic_error(made);
+    ring_write(REG_ERROR, 32'h1f);
+    ring_cycles(12);
+    ring_read(REG_ERROR, data);
+    if (data != 0) bench_fail($sformatf("ring cycle %0d: ERROR reads %h thirteen ring cycles after a clear of every bit with no error since", ring_cycle, data));
+    fill_error_pct = percent;
   endtask
 
   task automatic hazard_inherited(bit hit);
@@ -3207,10 +3429,12 @@ module tb_novara_rpl;
     int off_start = -1;
     int off_end = -1;
     bit busy_seen = 0;
+    bit cleared = 0;
     ring_noise_pct = 30;
     traffic_knobs();
     cycles(800);
     drain(3000);
+    make_errors(5'h04);
 
     // start and watch the run
     quiet_knobs();
@@ -3232,6 +3456,10 @@ module tb_novara_rpl;
         bist_window = 1;
       end
       if (off_start >= 0 && bist_end >= 0) off_end = bist_end;
+      if (off_start >= 0 && !cleared && cycle > off_start + 300) begin
+        clear_in_bist();
+        cleared = 1;
+      end
       if (i % 200 == 100) begin
         ring_read(REG_BIST_STATUS, data);
         if (data[0]) busy_seen = 1;
@@ -3264,6 +3492,23 @@ module tb_novara_rpl;
     cycles(1500);
   endtask
 
+  // clears while the run goes on: first of bits that are not set, then of the one that is
+  task automatic clear_in_bist();
+    bit [31:0] value [$];
+    int at [$];
+    int w;
+    for (int round = 0; round < 2; round++) begin
+      phase_writes(round * 3 + 1, round ? 5'h04 : 5'h03, 1, 0);
+      phase_wait(w);
+      error_reads(16, value, at);
+      foreach (value[i])
+        if ((at[i] < w + 8 || round == 0) && value[i] != 32'h4 || at[i] >= w + 13 && round == 1 && value[i] != 0)
+          bench_fail($sformatf("clears: ERROR reads %h in ring cycle %0d after a write of %0d in %0d during BIST", value[i], at[i],
+                               round ? 4 : 3, w));
+    end
+    $display("clears: writes of 3 and of 4 during BIST, the second in ring cycle %0d", w);
+  endtask
+
   // a BIST start in flight when a reset arrives, at each offset of the handshake
   task automatic bist_handshake(int which, int offset);
     bit [31:0] data;
@@ -3355,6 +3600,7 @@ module tb_novara_rpl;
           dc_fill_valid = 2'b01;
           dc_fill_id = 8'h03;
         end
+        expect_error(cycle - 1 + (kind == 1 ? 1 : 2), 5'(1 << kind));
         want = 32'h1 << kind;
       end
       3: begin
@@ -3448,6 +3694,407 @@ module tb_novara_rpl;
     traffic_knobs();
     miss_pct = 40;
     cycles(600);
+    drain(3000);
+    test_clears();
+  endtask
+
+  // error clears
+
+  // errors on an idle unit, in one core cycle: bit 0 a response without a load, bit 1 a payload without a pick,
+  // bit 2 a fill of an ID that is not outstanding
+  task automatic make_errors(bit [4:0] bits);
+    @(negedge clk);
+    #(period_ns / 8.0);
+    if (bits[0]) dc_resp_valid = 4'b0001;
+    if (bits[1]) begin
+      iq_payload_valid = 4'b0001;
+      iq_payload_index = 0;
+    end
+    if (bits[2]) begin
+      dc_fill_valid = 2'b01;
+      dc_fill_id = 8'h03;
+    end
+    expect_error(cycle + 1, bits & 5'h05);
+    expect_error(cycle, bits & 5'h02);
+    ring_cycles(16);
+  endtask
+
+  // a fill error in traffic
+  task automatic traffic_error(output bit made);
+    fill_error_force = 1;
+    for (int i = 0; i < 400 && fill_error_force; i++) cycles(1);
+    made = !fill_error_force;
+    fill_error_force = 0;
+    ring_cycles(16);
+  endtask
+
+  task automatic clear_all();
+    bit [31:0] data;
+    ring_write(REG_ERROR, 32'h1f);
+    ring_cycles(14);
+    ring_read(REG_ERROR, data);
+  endtask
+
+  // ERROR read in consecutive ring cycles, with the cycle of each read
+  task automatic error_reads(int count, output bit [31:0] value [$], output int at [$]);
+    int tags [$];
+    value.delete();
+    at.delete();
+    for (int i = 0; i < count; i++) begin
+      tags.push_back(ring_next_tag);
+      ring_request.push_back(make_flit(0, 0, NODE, REG_ERROR, 0));
+      ring_request_tag.push_back(ring_next_tag++);
+    end
+    foreach (tags[i]) begin
+      for (int wait_count = 0; wait_count < 400 && !ring.replies.exists(tags[i]); wait_count++) @(ring_done);
+      if (!ring.replies.exists(tags[i])) bench_fail("clears: an ERROR read had no answer");
+      value.push_back(ring.replies[tags[i]]);
+      at.push_back(request_cycle[tags[i]]);
+      ring.replies.delete(tags[i]);
+    end
+  endtask
+
+  // writes of ERROR from the ring cycle that follows a copy by offset (0 is the copy cycle itself)
+  task automatic phase_writes(int offset, bit [4:0] first, int count, bit [4:0] second);
+    phased_offset = offset;
+    phased_cycle = -1;
+    phased_flit.push_back(make_flit(0, 1, NODE, REG_ERROR, 32'(first)));
+    phased_tag.push_back(-1);
+    if (count > 1) begin
+      phased_flit.push_back(make_flit(0, 1, NODE, REG_ERROR, 32'(second)));
+      phased_tag.push_back(-1);
+    end
+  endtask
+
+  task automatic phase_wait(output int at);
+    while (phased_flit.size() > 0) @(ring_done);
+    at = phased_cycle;
+  endtask
+
+  // the core cycle that clears for a copy in ring cycle k: the one that begins one to two core periods after
+  // the ring edge that ends cycle k
+  function automatic int clear_cycle_of(int k);
+    real copy_end = ring_edge_time + (k - ring_edge_ends) * ring_period_ns;
+    return core_edge_ends + $rtoi($floor((copy_end + 3.0 * period_ns - core_edge_time) / period_ns));
+  endfunction
+
+  // the rule and its bounds: a write of 05 in each ring cycle after a copy leaves bit 1, written as 0
+  task automatic clear_bounds();
+    int shortest = 1000;
+    int longest = 0;
+    for (int offset = 0; offset < 6; offset++) begin
+      bit [31:0] value [$];
+      int at [$];
+      int w;
+      int seen = -1;
+      make_errors(5'h07);
+      phase_writes(offset, 5'h05, 1, 0);
+      phase_wait(w);
+      error_reads(16, value, at);
+      foreach (value[i]) begin
+        bit [31:0] want = at[i] < w + 8 ? 32'h7 : 32'h2;
+        if (value[i] != want && (at[i] < w + 8 || at[i] >= w + 13 || value[i] != 32'h7))
+          bench_fail($sformatf("clears: ERROR reads %h in ring cycle %0d after a write of 05 in %0d, expected %h", value[i], at[i], w,
+                               want));
+        if (seen < 0 && value[i] == 32'h2) seen = at[i] - w;
+      end
+      if (seen >= 0 && seen < shortest) shortest = seen;
+      if (seen > longest) longest = seen;
+      clear_all();
+    end
+    $display("clears: a write is first seen %0d to %0d ring cycles after its own", shortest, longest);
+  endtask
+
+  // writes of ERROR for another node, and a response flit for this one, clear nothing
+  task automatic clear_other_flits();
+    bit [31:0] data;
+    make_errors(5'h07);
+    ring_request.push_back(make_flit(0, 1, NODE + 1, REG_ERROR, 32'h1f));
+    ring_request_tag.push_back(-1);
+    ring_request.push_back(make_flit(1, 1, NODE, REG_ERROR, 32'h1f));
+    ring_request_tag.push_back(-1);
+    ring_cycles(16);
+    ring_read(REG_ERROR, data);
+    if (data != 32'h7) bench_fail($sformatf("clears: ERROR reads %h after writes of 1f for node %0d and in a response flit", data, NODE + 1));
+    clear_all();
+  endtask
+
+  // two writes in consecutive ring cycles, in one copy or across one
+  task automatic clear_merge();
+    for (int offset = 0; offset < 6; offset++) begin
+      bit [31:0] value [$];
+      int at [$];
+      int w;
+      make_errors(5'h07);
+      phase_writes(offset, 5'h01, 2, 5'h04);
+      phase_wait(w);
+      error_reads(16, value, at);
+      foreach (value[i])
+        if (at[i] >= w + 14 && value[i][4:0] != 5'h02)
+          bench_fail($sformatf("clears: writes of 01 and 04 in ring cycles %0d and %0d, ERROR reads %h in %0d", w, w + 1, value[i], at[i]));
+      clear_all();
+    end
+  endtask
+
+  // an error recorded in each core cycle around the clear cycle: before it the clear removes it, from it on it stays
+  // a fill error is recorded two core cycles after its cause, and a payload without a pick one cycle after
+  task automatic clear_error_wins();
+    for (int shift = -3; shift <= 3; shift++) begin
+      bit [31:0] data;
+      int w;
+      int clear_at;
+      make_errors(5'h04);
+      phase_writes(1, 5'h04, 1, 0);
+      while (phased_cycle < 0) @(ring_done);
+      w = phased_cycle;
+      clear_at = clear_cycle_of(w + 5);
+      fill_error_at[3] = clear_at + shift - 2;
+      phase_wait(w);
+      ring_cycles(24);
+      ring_read(REG_ERROR, data);
+      if (data[2] != (shift >= 0))
+        bench_fail($sformatf("clears: an error recorded %0d core cycles after the clear cycle of a write in ring cycle %0d, ERROR reads %h",
+                             shift, w, data));
+      clear_all();
+    end
+
+    for (int shift = -3; shift <= 3; shift++) begin
+      bit [31:0] data;
+      int w;
+      int clear_at;
+      make_errors(5'h02);
+      phase_writes(1, 5'h02, 1, 0);
+      while (phased_cycle < 0) @(ring_done);
+      w = phased_cycle;
+      clear_at = clear_cycle_of(w + 5);
+      while (cycle < clear_at + shift) @(step_done);
+      #(period_ns / 8.0);
+      iq_payload_valid = 4'b0001;
+      iq_payload_index = 0;
+      expect_error(cycle, 5'h02);
+      phase_wait(w);
+      ring_cycles(24);
+      ring_read(REG_ERROR, data);
+      if (data[1] != (shift >= 0))
+        bench_fail($sformatf("clears: a payload error recorded %0d core cycles after the clear cycle of a write in ring cycle %0d, ERROR reads %h",
+                             shift, w, data));
+      clear_all();
+    end
+  endtask
+
+  int core_copies_in_reset = 0;
+
+  // a reset in each cycle of a clear's transfer: which 0 core, 1 ring, 2 both, at the minimum length of four edges
+  // the clear of bits 2 and 4 is written in ring cycle w, one after a copy, so it is copied in w + 5
+  task automatic clear_reset(int which, int step, output bit done);
+    bit [31:0] data;
+    int w;
+    int k;
+    int clear_at;
+    int first_in_reset;
+    bit copied;
+    bit made;
+    done = 0;
+    traffic_error(made);
+    if (!made) return;
+    phase_writes(1, 5'h14, 1, 0);
+    while (phased_cycle < 0 && !copy_now()) @(ring_done);
+    k = ring_cycle - 1 + 6;
+    w = k - 5;
+    clear_at = clear_cycle_of(k);
+    if (which == 0) begin
+      // core: first cycle in reset clear_at + step, so the request falls at the end of it
+      int s = clear_at + step;
+      real fall = core_edge_time + (s - core_edge_ends) * period_ns;
+      real sampled = ring_edge_time + (k - 2 - ring_edge_ends) * ring_period_ns;
+      if (s - 2 <= cycle) begin
+        phase_wait(w);
+        clear_all();
+        return;
+      end
+      copied = fall > sampled;
+      while (cycle - 1 < s - 2) @(step_done);
+      rst_n = 0;
+      repeat (4) @(posedge clk);
+      #(period_ns * 0.5);
+      rst_n = 1;
+      phase_wait(w);
+      first_in_reset = s;
+    end else begin
+      // ring, or both: first ring cycle in reset w + step
+      int drop = w + step - 2;
+      while (ring_cycle - 1 < drop) @(ring_done);
+      first_in_reset = w + step;
+      fork
+        begin
+          ring_rst_n = 0;
+          repeat (4) @(posedge ring_clk);
+          #(ring_period_ns * 0.5);
+          ring_rst_n = 1;
+        end
+        if (which == 2) begin
+          rst_n = 0;
+          repeat (4) @(posedge clk);
+          #(period_ns * 0.5);
+          rst_n = 1;
+        end
+      join
+      phase_wait(w);
+      copied = first_in_reset > k;
+    end
+    ring_cycles(40);
+    ring_read(REG_ERROR, data);
+    case (which)
+      0: if (data[4:0] != 5'h10)
+        bench_fail($sformatf("clears: a core reset from core cycle %0d, %0d after the clear cycle of a write in ring cycle %0d, ERROR reads %h, expected 00000010",
+                             first_in_reset, step, w, data));
+      1: if (data[2] == copied || data[4])
+        bench_fail($sformatf("clears: a ring reset from ring cycle %0d, %0d after a write in ring cycle %0d, ERROR reads %h, expected %h",
+                             first_in_reset, step, w, data, copied ? 32'h0 : 32'h4));
+      default: if (data[4:0] != 5'h10)
+        bench_fail($sformatf("clears: both resets from ring cycle %0d, %0d after a write in ring cycle %0d, ERROR reads %h, expected 00000010",
+                             first_in_reset, step, w, data));
+    endcase
+    if (trace) $display("ring cycle %0d: reset %0d step %0d, write in %0d, copy %0d, ERROR %h", ring_cycle, which, step, w, k, data);
+    if (which == 0 && copied) core_copies_in_reset++;
+    clear_all();
+    done = 1;
+  endtask
+
+  // a write of 10 in each ring cycle from the fall of a core reset to past the first copy after it, with a load
+  // error recorded after the reset: the first copy clears nothing, and a write from its copy cycle on acts
+  task automatic clear_first_copy();
+    int count [4] = '{default: 0};
+    string where [4] = '{"while the core is in reset", "before the first copy after a core reset",
+                         "in the first copy cycle after a core reset", "after the first copy cycle after a core reset"};
+    for (int delay = 0; delay < 14; delay++) begin
+      bit [31:0] value [$];
+      int at [$];
+      int start;
+      int tag;
+      int w;
+      int k;
+      int kind;
+      load_error_once = 1;
+      @(posedge clk);
+      #(period_ns * 0.5);
+      rst_n = 0;
+      start = ring_cycle;
+      fork
+        begin
+          repeat (8) @(posedge clk);
+          #(period_ns * 0.5);
+          rst_n = 1;
+        end
+        begin
+          while (ring_cycle < start + delay) @(ring_done);
+          tag = ring_next_tag++;
+          ring_request.push_back(make_flit(0, 1, NODE, REG_ERROR, 32'h10));
+          ring_request_tag.push_back(tag);
+          while (!request_cycle.exists(tag)) @(ring_done);
+          w = request_cycle[tag];
+          @(ring_done);
+          kind = error_write_core_in_reset ? 0 : 1;
+        end
+      join
+      error_reads(32, value, at);
+      if (!ring.replies.exists(tag)) bench_fail($sformatf("clears: a write of 10 in ring cycle %0d had no answer", w));
+      ring.replies.delete(tag);
+      if (load_error_once) bench_fail("clears: no load error could be made after the core reset");
+      k = first_copy_after_reset;
+      if (k <= start) bench_fail($sformatf("clears: no copy after the core reset from ring cycle %0d", start));
+      if (w == k) kind = 2;
+      if (w > k) kind = 3;
+      count[kind]++;
+      foreach (value[i])
+        if (at[i] > k && (kind < 2 || at[i] <= w + 7) && value[i] != 32'h10 || kind >= 2 && at[i] >= w + 13 && value[i] != 0)
+          bench_fail($sformatf("clears: a write of 10 in ring cycle %0d %s (first copy in %0d), ERROR reads %h in %0d, expected %h",
+                               w, where[kind], k, value[i], at[i], kind < 2 || at[i] <= w + 7 ? 32'h10 : 32'h0));
+      if (trace) $display("ring cycle %0d: write of 10 in %0d, core reset from %0d, first copy %0d", ring_cycle, w, start, k);
+      clear_all();
+    end
+    if (count[0] == 0 || count[1] == 0 || count[2] == 0 || count[3] == 0)
+      bench_fail($sformatf("clears: writes around a core reset, %0d in it, %0d before, %0d in and %0d after the first copy cycle",
+                           count[0], count[1], count[2], count[3]));
+    $display("clears: writes around a core reset, %0d in it, %0d before, %0d in and %0d after the first copy cycle", count[0], count[1],
+             count[2], count[3]);
+  endtask
+
+  // a write in the first ring cycle out of a ring reset, which is a copy cycle
+  task automatic clear_after_ring_reset();
+    bit [31:0] value [$];
+    int at [$];
+    bit made;
+    traffic_error(made);
+    if (!made) bench_fail("clears: no fill error could be made for the write after a ring reset");
+    after_ring_reset_flit = make_flit(0, 1, NODE, REG_ERROR, 32'h4);
+    after_ring_reset_set = 1;
+    ring_reset(4);
+    while (after_ring_reset_set) @(ring_done);
+    error_reads(16, value, at);
+    foreach (value[i])
+      if (value[i][2] != (at[i] > ring_exit_cycle && at[i] < ring_exit_cycle + 13))
+        bench_fail($sformatf("clears: ERROR reads %h in ring cycle %0d after a write of 04 in %0d, the first out of a ring reset",
+                             value[i], at[i], ring_exit_cycle));
+    clear_all();
+  endtask
+
+  // parts of the clear cases named by +clear_parts, all without it
+  string clear_parts = "";
+
+  function automatic bit clear_part(string name);
+    if (clear_parts == "") return 1;
+    for (int i = 0; i + name.len() <= clear_parts.len(); i++)
+      if (clear_parts.substr(i, i + name.len() - 1) == name) return 1;
+    return 0;
+  endfunction
+
+  task automatic test_clears();
+    int trials [3] = '{default: 0};
+    int order [3] = '{2, 1, 0};
+    string part [3] = '{"core", "ring", "both"};
+    bit done;
+    ring_noise_pct = 30;
+    noise_error_writes = 0;
+    quiet_knobs();
+    hold_fills = 1;
+    cycles(20);
+    if (clear_part("bounds")) clear_bounds();
+    if (clear_part("other")) clear_other_flits();
+    if (clear_part("merge")) clear_merge();
+    if (clear_part("wins")) clear_error_wins();
+
+    // resets in traffic, each in every cycle of the transfer
+    traffic_knobs();
+    access_after_reset = 1;
+    ring_access_after_reset = 1;
+    after_ring_reset_set = 0;
+    foreach (order[i]) begin
+      int which = order[i];
+      if (!clear_part(part[which])) continue;
+      for (int step = which == 0 ? -21 : 1; step <= (which == 0 ? 2 : 8); step++) begin
+        done = 0;
+        for (int attempt = 0; attempt < 3 && !done; attempt++) begin
+          load_error_once = which != 1;
+          after_ring_reset_flit = make_flit(0, 0, NODE, REG_ERROR, 0);
+          after_ring_reset_set = which == 1;
+          clear_reset(which, step, done);
+        end
+        trials[which] += done;
+      end
+    end
+    load_error_once = 0;
+    after_ring_reset_set = 0;
+    if (clear_part("first")) clear_first_copy();
+    load_error_once = 0;
+    if (clear_part("after")) clear_after_ring_reset();
+    if (clear_parts == "" && (trials[0] != 24 || trials[1] != 8 || trials[2] != 8))
+      bench_fail($sformatf("clears: %0d of 24 core, %0d of 8 ring and %0d of 8 double reset cases ran", trials[0], trials[1], trials[2]));
+    $display("clears: %0d core, %0d ring and %0d double reset cases, %0d clears applied, %0d with an error in the clear cycle",
+             trials[0], trials[1], trials[2], clears_applied, clears_error_wins);
+    $display("clears: %0d core reset cases with a copy taken after the reset began, %0d clears not applied by a first copy after a core reset, first clear cycle E + %0d to E + %0d",
+             core_copies_in_reset, clears_unarmed, first_clear_earliest, first_clear_latest);
+    drain(3000);
   endtask
 
   // main
@@ -3456,7 +4103,9 @@ module tb_novara_rpl;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     trace = $test$plusargs("trace");
+    error_reads_loose = $test$plusargs("error_reads_loose");
     void'($value$plusargs("fault=%s", fault));
+    void'($value$plusargs("clear_parts=%s", clear_parts));
     rng_state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
     foreach (test_name[i]) rng_state = rng_state * 31 + 64'(test_name[i]);
     void'(rand32());
@@ -3506,6 +4155,7 @@ module tb_novara_rpl;
       "virus": test_virus();
       "bist": test_bist();
       "resets": test_resets();
+      "clears": test_clears();
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
