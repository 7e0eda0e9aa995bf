diff --git a/rtl/rpl_ring_node.sv b/rtl/rpl_ring_node.sv
--- a/rtl/rpl_ring_node.sv
+++ b/rtl/rpl_ring_node.sv
@@ -127,7 +127,7 @@
     end else if (capture) begin
       clear_pending <= clear_write ? flit_data[4:0] : '0;
     end else if (clear_write) begin
-      clear_pending <= clear_pending | flit_data[4:0];
+      clear_pending <= clear_pending | 5'h1f;
     end
   end
 
