diff --git a/rtl/rpl_ring_node.sv b/rtl/rpl_ring_node.sv
--- a/rtl/rpl_ring_node.sv
+++ b/rtl/rpl_ring_node.sv
@@ -123,7 +123,7 @@
   // writes gather here until the next status copy, and a write in the cycle of a copy goes to the copy after
   always_ff @(posedge clk) begin
     if (rst) begin
-      clear_pending <= '0;
+      clear_pending <= clear_pending;
     end else if (capture) begin
       clear_pending <= clear_write ? flit_data[4:0] : '0;
     end else if (clear_write) begin
