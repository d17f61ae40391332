deliberate test bug: configuration writes are accepted during the capture wait

--- a/rtl/lamu_register_file.v
+++ b/rtl/lamu_register_file.v
@@ -72,7 +72,7 @@
   // handshake
   // a request seen in the ack cycle is the one just served, and a
   // configuration write waits while a capture is pending
-  wire write_held = reg_we & config_address & capture_pending;
+  wire write_held = 1'b0;
   wire accept = reg_req & ~reg_ack & ~write_held;
   wire write_access = accept & reg_we;
   wire read_access = accept & ~reg_we;
