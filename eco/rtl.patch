--- a/rtl/ecs_config.sv
+++ b/rtl/ecs_config.sv
@@ -107,6 +107,8 @@
 
   assign write_ok = (&req_strobe)
                   & (hit_select
+                     | hit_header
+                     | hit_tlast
                      | (hit_push & ~free_full)
                      | (hit_geometry & geometry_ok)
                      | (hit_coeff & coeff_ok));
@@ -171,10 +173,15 @@
         stream_k[geometry_stream] <= new_k;
         stream_m[geometry_stream] <= new_m;
       end
-      if (header_error & ~(&header_errors)) begin
+      // Clear a counter on a write, keeping an error of the same cycle as the first count
+      if (do_write & hit_header) begin
+        header_errors <= 16'(header_error);
+      end else if (header_error & ~(&header_errors)) begin
         header_errors <= header_errors + 16'd1;
       end
-      if (tlast_error & ~(&tlast_errors)) begin
+      if (do_write & hit_tlast) begin
+        tlast_errors <= 16'(tlast_error);
+      end else if (tlast_error & ~(&tlast_errors)) begin
         tlast_errors <= tlast_errors + 16'd1;
       end
     end
