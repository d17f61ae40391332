deliberate test bug: CTRL reads bit 2 as 0

--- a/rtl/lamu_register_file.v
+++ b/rtl/lamu_register_file.v
@@ -328,7 +328,7 @@
     if (in_map) begin
       case (word)
         5'd0:    read_data = IDENTIFIER;
-        5'd1:    read_data = {29'd0, clear_on_start, irq_enable, 1'b0};
+        5'd1:    read_data = {30'd0, irq_enable, 1'b0};
         5'd2:    read_data = {27'd0, start_ignored | start_ignored_set, write_error | write_error_event, read_error | read_error_event, done | done_event, busy_status | capture_pending};
         5'd4:    read_data = {16'd0, width};
         5'd5:    read_data = {16'd0, height};
