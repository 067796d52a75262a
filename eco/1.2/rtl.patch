diff -ru a/rtl/tse_intake.sv b/rtl/tse_intake.sv
--- a/rtl/tse_intake.sv
+++ b/rtl/tse_intake.sv
@@ -81,6 +81,7 @@
   logic header_take;
   logic beat_take;
   logic drop_error;
+  logic qp_error;
   logic admit;
   logic last_beat;
 
@@ -93,6 +94,9 @@
   assign beat_take = take && receiving;
   assign cu_size = header_q.size;
 
+  // a header whose QP is clipped still starts its CU, and counts one error
+  assign qp_error = take && !pending && !receiving && res_hdr && res_data[8:2] > 7'd79;
+
   always_comb begin
     case (cu_size)
       tse_pkg::SIZE8: last_beat = beat_take && write_ptr == 8'd15;
@@ -191,7 +195,7 @@
       end else if (beat_take) begin
         write_ptr <= write_ptr + 8'd1;
       end
-      err_event <= drop_error || (beat_take && res_hdr);
+      err_event <= drop_error || qp_error || (beat_take && res_hdr);
     end
   end
 
