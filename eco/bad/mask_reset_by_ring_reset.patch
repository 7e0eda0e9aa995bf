diff --git a/rtl/rpl_ring_node.sv b/rtl/rpl_ring_node.sv
--- a/rtl/rpl_ring_node.sv
+++ b/rtl/rpl_ring_node.sv
@@ -133,7 +133,9 @@
 
   // held without reset, because the core may still be applying it when a ring reset begins
   always_ff @(posedge clk) begin
-    if (capture && !rst) begin
+    if (rst) begin
+      clear_mask <= '0;
+    end else if (capture) begin
       clear_mask <= clear_pending;
     end
   end
