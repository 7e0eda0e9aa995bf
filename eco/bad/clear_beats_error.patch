diff --git a/rtl/rpl_ring_core.sv b/rtl/rpl_ring_core.sv
--- a/rtl/rpl_ring_core.sv
+++ b/rtl/rpl_ring_core.sv
@@ -66,7 +66,7 @@
     if (rst) begin
       errors <= '0;
     end else begin
-      errors <= (errors & ~({5{clear}} & clear_mask)) | {error_grant, error_list, error_fill, error_payload, error_response};
+      errors <= (errors | {error_grant, error_list, error_fill, error_payload, error_response}) & ~({5{clear}} & clear_mask);
     end
   end
 
