diff --git a/rtl/rpl_ring_node.sv b/rtl/rpl_ring_node.sv
--- a/rtl/rpl_ring_node.sv
+++ b/rtl/rpl_ring_node.sv
@@ -66,7 +66,7 @@
   assign flit_register = ring_in_flit[39:32];
   assign flit_data = ring_in_flit[31:0];
   assign start_write = request_hit && flit_write && flit_register == BIST_CTRL && flit_data[0];
-  assign clear_write = request_hit && flit_write && flit_register == ERROR;
+  assign clear_write = ring_in_valid && flit_write && flit_register == ERROR;
 
   // start handshake
   // a write while the last request is still closing waits in start_pending until the core drops its acknowledge
