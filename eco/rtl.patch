diff --git a/rtl/novara_rpl.sv b/rtl/novara_rpl.sv
index c7da3ea..baaa5c7 100644
--- a/rtl/novara_rpl.sv
+++ b/rtl/novara_rpl.sv
@@ -124,6 +124,7 @@ module novara_rpl #(
   logic               status_request;
   logic [19:0]        status_word;
   logic               status_ack;
+  logic [4:0]         clear_mask;
 
   // chains are stitched in the layout
   assign scan_out = '0;
@@ -501,7 +502,8 @@ module novara_rpl #(
     .error_grant(error_grant),
     .status_request(status_request),
     .status_word(status_word),
-    .status_ack(status_ack)
+    .status_ack(status_ack),
+    .clear_mask(clear_mask)
   );
 
   rpl_ring_node #(
@@ -519,7 +521,8 @@ module novara_rpl #(
     .start_ack(start_ack),
     .status_request(status_request),
     .status_word(status_word),
-    .status_ack(status_ack)
+    .status_ack(status_ack),
+    .clear_mask(clear_mask)
   );
 
 endmodule
diff --git a/rtl/rpl_ring_core.sv b/rtl/rpl_ring_core.sv
index e8955e3..5cbb452 100644
--- a/rtl/rpl_ring_core.sv
+++ b/rtl/rpl_ring_core.sv
@@ -15,7 +15,8 @@ module rpl_ring_core (
   input  logic        error_grant,
   output logic        status_request,
   output logic [19:0] status_word,
-  input  logic        status_ack
+  input  logic        status_ack,
+  input  logic [4:0]  clear_mask
 );
 
   logic       start_request_synced;
@@ -24,6 +25,8 @@ module rpl_ring_core (
   logic [3:0] settle_count;
   logic       settled;
   logic       load;
+  logic       clear;
+  logic       clear_armed;
 
   // crossings from the ring
   rpl_sync #(
@@ -55,12 +58,26 @@ module rpl_ring_core (
     end
   end
 
-  // sticky errors
+  // sticky errors, cleared by ring writes
+  // the ring node holds clear_mask from the status copy that it acknowledges until its next copy, so the mask is
+  // steady in the one cycle in which the acknowledge is first seen with the request still up
+  assign clear = status_request && status_ack_synced && clear_armed;
+
+  // The first copy after a core reset carries clears written before the reset, or while only the copy from
+  // before it could be read, so it clears nothing: the reset has cleared those bits, and later errors stay.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clear_armed <= 1'b0;
+    end else if (status_request && status_ack_synced) begin
+      clear_armed <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       errors <= '0;
     end else begin
-      errors <= errors | {error_grant, error_list, error_fill, error_payload, error_response};
+      errors <= (errors & ~({5{clear}} & clear_mask)) | {error_grant, error_list, error_fill, error_payload, error_response};
     end
   end
 
diff --git a/rtl/rpl_ring_node.sv b/rtl/rpl_ring_node.sv
index 3dcffee..a5b42f2 100644
--- a/rtl/rpl_ring_node.sv
+++ b/rtl/rpl_ring_node.sv
@@ -13,7 +13,8 @@ module rpl_ring_node #(
   input  logic        start_ack,
   input  logic        status_request,
   input  logic [19:0] status_word,
-  output logic        status_ack
+  output logic        status_ack,
+  output logic [4:0]  clear_mask
 );
 
   localparam logic [7:0] ID = 8'h00;
@@ -21,6 +22,7 @@ module rpl_ring_node #(
   localparam logic [7:0] BIST_STATUS = 8'h02;
   localparam logic [7:0] ERROR = 8'h03;
   localparam logic [7:0] SLOT_COUNT = 8'(SLOTS);
+  localparam logic [3:0] REVISION = 4'd1;
 
   logic        start_ack_synced;
   logic        status_request_synced;
@@ -37,7 +39,9 @@ module rpl_ring_node #(
   logic [7:0]  flit_register;
   logic [31:0] flit_data;
   logic        start_write;
+  logic        clear_write;
   logic [31:0] read_data;
+  logic [4:0]  clear_pending;
 
   // crossings from the core
   rpl_sync #(
@@ -62,6 +66,7 @@ module rpl_ring_node #(
   assign flit_register = ring_in_flit[39:32];
   assign flit_data = ring_in_flit[31:0];
   assign start_write = request_hit && flit_write && flit_register == BIST_CTRL && flit_data[0];
+  assign clear_write = request_hit && flit_write && flit_register == ERROR;
 
   // start handshake
   // a write while the last request is still closing waits in start_pending until the core drops its acknowledge
@@ -114,10 +119,29 @@ module rpl_ring_node #(
     end
   end
 
+  // error clears
+  // writes gather here until the next status copy, and a write in the cycle of a copy goes to the copy after
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clear_pending <= '0;
+    end else if (capture) begin
+      clear_pending <= clear_write ? flit_data[4:0] : '0;
+    end else if (clear_write) begin
+      clear_pending <= clear_pending | flit_data[4:0];
+    end
+  end
+
+  // held without reset, because the core may still be applying it when a ring reset begins
+  always_ff @(posedge clk) begin
+    if (capture && !rst) begin
+      clear_mask <= clear_pending;
+    end
+  end
+
   // register read
   always_comb begin
     case (flit_register)
-      ID: read_data = {8'h52, SLOT_COUNT, 10'd0, NODE_ID};
+      ID: read_data = {8'h52, SLOT_COUNT, 4'd0, REVISION, 2'd0, NODE_ID};
       BIST_CTRL: read_data = {31'd0, start_shown};
       BIST_STATUS: read_data = {4'd0, status_copy[14:3], 13'd0, status_copy[2:0]};
       ERROR: read_data = {27'd0, status_copy[19:15]};
