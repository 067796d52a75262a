diff -ru a/rtl/tse_ring_core.sv b/rtl/tse_ring_core.sv
--- a/rtl/tse_ring_core.sv
+++ b/rtl/tse_ring_core.sv
@@ -62,10 +62,14 @@
   end
 
   // status counters
+  // A capture restarts the error count from this cycle's error, so that an
+  // error is never lost or counted twice across it.
   always_ff @(posedge clk) begin
     if (rst) begin
       error_count <= '0;
-    end else if (err_event) begin
+    end else if (cap_rise) begin
+      error_count <= {15'd0, err_event};
+    end else if (err_event && error_count != 16'hffff) begin
       error_count <= error_count + 16'd1;
     end
   end
