--- a/rtl/lamu_register_file.v
+++ b/rtl/lamu_register_file.v
@@ -31,9 +31,10 @@
   output wire [191:0] config_coef
 );
 
-  localparam [31:0] IDENTIFIER = 32'h4C4D0101;
+  localparam [31:0] IDENTIFIER = 32'h4C4D0102;
 
   reg         irq_enable;
+  reg         clear_on_start;
   reg         done;
   reg         read_error;
   reg         write_error;
@@ -92,24 +93,30 @@
   end
 
   // control and status
-  // a set and a clear of one status bit in the same cycle leave it set
+  // a set and a write-one clear of one status bit in the same cycle leave it
+  // set, but the clear of an accepted start wins, because an event in that
+  // cycle still belongs to the previous frame
   wire status_clear = write_access & select_status;
+  wire status_clear_on_start = start_request & reg_wdata[2];
   wire start_ignored_set = (start_write & ~start_allowed) | capture_abandoned;
 
   always @(posedge clk) begin
     if (!reset_n) begin
       irq_enable <= 1'b0;
+      clear_on_start <= 1'b0;
       done <= 1'b0;
       read_error <= 1'b0;
       write_error <= 1'b0;
       start_ignored <= 1'b0;
       interrupt_level <= 1'b0;
     end else begin
-      if (write_access & select_control)
+      if (write_access & select_control) begin
         irq_enable <= reg_wdata[1];
-      done <= (done & ~(status_clear & reg_wdata[1])) | done_event;
-      read_error <= (read_error & ~(status_clear & reg_wdata[2])) | read_error_event;
-      write_error <= (write_error & ~(status_clear & reg_wdata[3])) | write_error_event;
+        clear_on_start <= reg_wdata[2];
+      end
+      done <= ((done & ~(status_clear & reg_wdata[1])) | done_event) & ~status_clear_on_start;
+      read_error <= ((read_error & ~(status_clear & reg_wdata[2])) | read_error_event) & ~status_clear_on_start;
+      write_error <= ((write_error & ~(status_clear & reg_wdata[3])) | write_error_event) & ~status_clear_on_start;
       start_ignored <= (start_ignored & ~(status_clear & reg_wdata[4])) | start_ignored_set;
       interrupt_level <= done & irq_enable;
     end
@@ -321,7 +328,7 @@
     if (in_map) begin
       case (word)
         5'd0:    read_data = IDENTIFIER;
-        5'd1:    read_data = {30'd0, irq_enable, 1'b0};
+        5'd1:    read_data = {29'd0, clear_on_start, irq_enable, 1'b0};
         5'd2:    read_data = {27'd0, start_ignored | start_ignored_set, write_error | write_error_event, read_error | read_error_event, done | done_event, busy_status | capture_pending};
         5'd4:    read_data = {16'd0, width};
         5'd5:    read_data = {16'd0, height};
