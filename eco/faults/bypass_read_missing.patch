deliberate test bug: THRESHOLD reads bit 8 as 0

--- a/rtl/lamu_register_file.v
+++ b/rtl/lamu_register_file.v
@@ -331,7 +331,7 @@
         5'd10:   read_data = {dst_addr_low, 6'd0};
         5'd11:   read_data = {24'd0, dst_addr_high};
         5'd12:   read_data = {8'd0, dst_stride, 6'd0};
-        5'd13:   read_data = {23'd0, bypass, threshold};
+        5'd13:   read_data = {24'd0, threshold};
         5'd16:   read_data = coef_low_words[31:0];
         5'd17:   read_data = {16'd0, coef_high_words[15:0]};
         5'd18:   read_data = coef_low_words[63:32];
