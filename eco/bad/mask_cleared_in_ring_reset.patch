diff --git a/rtl/rpl_ring_node.sv b/rtl/rpl_ring_node.sv
--- a/rtl/rpl_ring_node.sv
+++ b/rtl/rpl_ring_node.sv
@@ -132,12 +132,16 @@
   end
 
   // held without reset, because the core may still be applying it when a ring reset begins
+  logic [4:0] clear_held;
+
   always_ff @(posedge clk) begin
     if (capture && !rst) begin
-      clear_mask <= clear_pending;
+      clear_held <= clear_pending;
     end
   end
 
+  assign clear_mask = rst ? '0 : clear_held;
+
   // register read
   always_comb begin
     case (flit_register)
