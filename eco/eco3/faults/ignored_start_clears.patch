deliberate test bug: an ignored START with CTRL bit 2 set clears DONE and the errors

--- a/rtl/lamu_register_file.v
+++ b/rtl/lamu_register_file.v
@@ -97,7 +97,7 @@
   // set, but the clear of an accepted start wins, because an event in that
   // cycle still belongs to the previous frame
   wire status_clear = write_access & select_status;
-  wire status_clear_on_start = start_request & reg_wdata[2];
+  wire status_clear_on_start = start_write & reg_wdata[2];
   wire start_ignored_set = (start_write & ~start_allowed) | capture_abandoned;
 
   always @(posedge clk) begin
