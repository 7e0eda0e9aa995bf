diff --git a/tb/tb_novara_rpl.sv b/tb/tb_novara_rpl.sv
index 300adbb..05e6c80 100644
--- a/tb/tb_novara_rpl.sv
+++ b/tb/tb_novara_rpl.sv
@@ -2773,6 +2773,67 @@ module tb_novara_rpl;
     drain(400);
   endtask
 
+  // pick order decided by a single row
+  int order_cycle [int];
+  int order_lane [int];
+
+  task automatic watch_picks(int count);
+    repeat (count) begin
+      cycles(1);
+      for (int j = 0; j < 4; j++)
+        if (iq_pick_valid[j]) begin
+          order_cycle[iq_pick_index[7*j +: 7]] = cycle - 1;
+          order_lane[iq_pick_index[7*j +: 7]] = j;
+        end
+    end
+  endtask
+
+  // three missing loads of one thread wake a backlog, row late three cycles later and row younger one cycle after
+  // late. the backlog takes both picks of the thread from cycle start + 10, and late and younger then go together,
+  // late on the lower lane since it is one cycle older
+  task automatic case_wake_order(string name, bit thread, int first, int count, int late, int younger);
+    int loads [3];
+    int start;
+    int due;
+    int fill = 6;
+    quiet_knobs();
+    hold_fills = 1;
+    order_cycle.delete();
+    order_lane.delete();
+    for (int i = 0; i < 3; i++) loads[i] = alloc_at(124 + i, thread, 1);
+    for (int e = first; e < first + count; e++) add_dependence(loads[0], alloc_at(e, thread, 0));
+    add_dependence(loads[1], alloc_at(late, thread, 0));
+    add_dependence(loads[2], alloc_at(younger, thread, 0));
+    start = cycle + 1;
+    foreach (loads[i]) begin
+      force_response(loads[i], 0, fill);
+      force_issue(loads[i], i == 0 ? start : start + 2 + i, i, 0);
+    end
+    fill_force[fill] = start + 40;
+    watch_picks(30);
+    expect_issue(name, "the backlog's load", e_uop[loads[0]], start);
+    expect_issue(name, "the load of late", e_uop[loads[1]], start + 3);
+    expect_issue(name, "the load of younger", e_uop[loads[2]], start + 4);
+    due = start + 10 + count / 2;
+    if (!order_cycle.exists(late) || !order_cycle.exists(younger) || order_cycle[late] != due || order_cycle[younger] != due
+        || order_lane[late] != 2 * thread || order_lane[younger] != 2 * thread + 1)
+      bench_fail($sformatf("%s: entry %0d picked in cycle %0d on lane %0d and entry %0d in %0d on lane %0d, expected both in cycle %0d, %0d on lane %0d",
+                           name, late, order_cycle.exists(late) ? order_cycle[late] : -1, order_lane.exists(late) ? order_lane[late] : -1,
+                           younger, order_cycle.exists(younger) ? order_cycle[younger] : -1,
+                           order_lane.exists(younger) ? order_lane[younger] : -1, due, late, 2 * thread));
+    $display("%s: entries %0d and %0d picked in cycle %0d on lanes %0d and %0d after a backlog of %0d", name, late, younger,
+             order_cycle[late], order_lane[late], order_lane[younger], count);
+    drain(400);
+  endtask
+
+  // row 15 waits from age 11 to 14 while no response arrives and the rest of its row group is saturated, so its
+  // group clock runs for its age alone. row 73 of thread 1 comes to the front alone at age 10
+  task automatic test_pick_order();
+    drain(1000);
+    case_wake_order("idle_group", 0, 64, 20, 15, 40);
+    case_wake_order("lone_age", 1, 96, 12, 73, 20);
+  endtask
+
   // every run ends with the same latency probe and the figures
   task automatic finish_test();
     drain(4000);
@@ -4145,7 +4206,7 @@ module tb_novara_rpl;
 
     case (test_name)
       "random": test_random();
-      "hazards": test_hazards();
+      "hazards": begin test_hazards(); test_pick_order(); end
       "double_miss": test_double_miss();
       "slot_exhaust": test_slot_exhaust();
       "fill_reuse": test_fill_reuse();
