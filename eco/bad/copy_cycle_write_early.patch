diff --git a/rtl/rpl_ring_node.sv b/rtl/rpl_ring_node.sv
--- a/rtl/rpl_ring_node.sv
+++ b/rtl/rpl_ring_node.sv
@@ -134,7 +134,7 @@
   // held without reset, because the core may still be applying it when a ring reset begins
   always_ff @(posedge clk) begin
     if (capture && !rst) begin
-      clear_mask <= clear_pending;
+      clear_mask <= clear_pending | (clear_write ? flit_data[4:0] : '0);
     end
   end
 
