deliberate test bug: ID keeps revision 0x0101

--- a/rtl/lamu_register_file.v
+++ b/rtl/lamu_register_file.v
@@ -31,7 +31,7 @@
   output wire [191:0] config_coef
 );
 
-  localparam [31:0] IDENTIFIER = 32'h4C4D0102;
+  localparam [31:0] IDENTIFIER = 32'h4C4D0101;
 
   reg         irq_enable;
   reg         clear_on_start;
