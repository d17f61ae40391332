deliberate test bug: an event in the cycle of an accepted START with CLEAR_ON_START wins over the clear

--- a/rtl/lamu_register_file.v
+++ b/rtl/lamu_register_file.v
@@ -114,9 +114,9 @@
         irq_enable <= reg_wdata[1];
         clear_on_start <= reg_wdata[2];
       end
-      done <= ((done & ~(status_clear & reg_wdata[1])) | done_event) & ~status_clear_on_start;
-      read_error <= ((read_error & ~(status_clear & reg_wdata[2])) | read_error_event) & ~status_clear_on_start;
-      write_error <= ((write_error & ~(status_clear & reg_wdata[3])) | write_error_event) & ~status_clear_on_start;
+      done <= ((done & ~(status_clear & reg_wdata[1])) & ~status_clear_on_start) | done_event;
+      read_error <= ((read_error & ~(status_clear & reg_wdata[2])) & ~status_clear_on_start) | read_error_event;
+      write_error <= ((write_error & ~(status_clear & reg_wdata[3])) & ~status_clear_on_start) | write_error_event;
       start_ignored <= (start_ignored & ~(status_clear & reg_wdata[4])) | start_ignored_set;
       interrupt_level <= done & irq_enable;
     end
