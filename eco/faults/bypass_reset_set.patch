deliberate test bug: BYPASS resets to 1

--- a/rtl/lamu_register_file.v
+++ b/rtl/lamu_register_file.v
@@ -248,7 +248,7 @@
   always @(posedge threshold_clock) begin
     if (!reset_n) begin
       threshold <= 8'd32;
-      bypass <= 1'b0;
+      bypass <= 1'b1;
     end else begin
       threshold <= reg_wdata[7:0];
       bypass <= reg_wdata[8];
