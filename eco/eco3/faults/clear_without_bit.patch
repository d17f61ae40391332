deliberate test bug: every accepted START clears DONE and the errors, CTRL bit 2 or not

--- a/rtl/lamu_register_file.v
+++ b/rtl/lamu_register_file.v
@@ -97,7 +97,7 @@
   // set, but the clear of an accepted start wins, because an event in that
   // cycle still belongs to the previous frame
   wire status_clear = write_access & select_status;
-  wire status_clear_on_start = start_request & reg_wdata[2];
+  wire status_clear_on_start = start_request;
   wire start_ignored_set = (start_write & ~start_allowed) | capture_abandoned;
 
   always @(posedge clk) begin
