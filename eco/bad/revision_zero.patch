diff --git a/rtl/rpl_ring_node.sv b/rtl/rpl_ring_node.sv
--- a/rtl/rpl_ring_node.sv
+++ b/rtl/rpl_ring_node.sv
@@ -22,7 +22,7 @@
   localparam logic [7:0] BIST_STATUS = 8'h02;
   localparam logic [7:0] ERROR = 8'h03;
   localparam logic [7:0] SLOT_COUNT = 8'(SLOTS);
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd0;
 
   logic        start_ack_synced;
   logic        status_request_synced;
