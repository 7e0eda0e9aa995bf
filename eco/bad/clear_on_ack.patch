diff --git a/rtl/rpl_ring_core.sv b/rtl/rpl_ring_core.sv
--- a/rtl/rpl_ring_core.sv
+++ b/rtl/rpl_ring_core.sv
@@ -60,7 +60,7 @@
   // sticky errors, cleared by ring writes
   // the ring node holds clear_mask from the status copy that it acknowledges until its next copy, so the mask is
   // steady in the one cycle in which the acknowledge is first seen with the request still up
-  assign clear = status_request && status_ack_synced;
+  assign clear = status_ack_synced;
 
   always_ff @(posedge clk) begin
     if (rst) begin
