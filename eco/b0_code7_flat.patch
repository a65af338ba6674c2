--- a/rtl/tdu_code_length.sv
+++ b/rtl/tdu_code_length.sv
@@ -57,9 +57,9 @@
         width  = {2'd2, 2'd2, 2'd2, 2'd3};
       end
       default: begin
-        // Reserved code, decoded as code 6
-        length = 6'd39;
-        width  = {2'd2, 2'd2, 2'd2, 2'd3};
+        // Flat subblock, every residual zero
+        length = 6'd3;
+        width  = {2'd0, 2'd0, 2'd0, 2'd0};
       end
     endcase
   end
