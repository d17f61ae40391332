deliberate test bug: CLEAR_ON_START resets to 1

--- a/rtl/lamu_register_file.v
+++ b/rtl/lamu_register_file.v
@@ -103,7 +103,7 @@
   always @(posedge clk) begin
     if (!reset_n) begin
       irq_enable <= 1'b0;
-      clear_on_start <= 1'b0;
+      clear_on_start <= 1'b1;
       done <= 1'b0;
       read_error <= 1'b0;
       write_error <= 1'b0;
