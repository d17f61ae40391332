deliberate test bug: an accepted START with CLEAR_ON_START also clears START_IGNORED

--- a/rtl/lamu_register_file.v
+++ b/rtl/lamu_register_file.v
@@ -117,7 +117,7 @@
       done <= ((done & ~(status_clear & reg_wdata[1])) | done_event) & ~status_clear_on_start;
       read_error <= ((read_error & ~(status_clear & reg_wdata[2])) | read_error_event) & ~status_clear_on_start;
       write_error <= ((write_error & ~(status_clear & reg_wdata[3])) | write_error_event) & ~status_clear_on_start;
-      start_ignored <= (start_ignored & ~(status_clear & reg_wdata[4])) | start_ignored_set;
+      start_ignored <= ((start_ignored & ~(status_clear & reg_wdata[4])) | start_ignored_set) & ~status_clear_on_start;
       interrupt_level <= done & irq_enable;
     end
   end
