--- a/rtl/lamu_config_sync.v
+++ b/rtl/lamu_config_sync.v
@@ -22,6 +22,7 @@
   input  wire [39:0]  config_dst_addr,
   input  wire [23:0]  config_dst_stride,
   input  wire [7:0]   config_threshold,
+  input  wire         config_bypass,
   input  wire [191:0] config_coef,
 
   output reg          core_start,
@@ -32,6 +33,7 @@
   output reg  [39:0]  cfg_dst_addr,
   output reg  [23:0]  cfg_dst_stride,
   output reg  [7:0]   cfg_threshold,
+  output reg          cfg_bypass,
   output reg  [191:0] cfg_coef,
   input  wire         core_busy,
   input  wire         frame_done,
@@ -198,6 +200,7 @@
     cfg_dst_addr <= config_dst_addr;
     cfg_dst_stride <= config_dst_stride;
     cfg_threshold <= config_threshold;
+    cfg_bypass <= config_bypass;
     cfg_coef <= config_coef;
   end
 
--- a/rtl/lamu_isp.v
+++ b/rtl/lamu_isp.v
@@ -121,6 +121,7 @@
   wire [39:0]  config_dst_addr;
   wire [23:0]  config_dst_stride;
   wire [7:0]   config_threshold;
+  wire         config_bypass;
   wire [191:0] config_coef;
 
   lamu_register_file u_register_file (
@@ -149,6 +150,7 @@
     .config_dst_addr    (config_dst_addr),
     .config_dst_stride  (config_dst_stride),
     .config_threshold   (config_threshold),
+    .config_bypass      (config_bypass),
     .config_coef        (config_coef)
   );
 
@@ -161,6 +163,7 @@
   wire [39:0]  cfg_dst_addr;
   wire [23:0]  cfg_dst_stride;
   wire [7:0]   cfg_threshold;
+  wire         cfg_bypass;
   wire [191:0] cfg_coef;
   wire         core_busy;
   wire         frame_done;
@@ -189,6 +192,7 @@
     .config_dst_addr    (config_dst_addr),
     .config_dst_stride  (config_dst_stride),
     .config_threshold   (config_threshold),
+    .config_bypass      (config_bypass),
     .config_coef        (config_coef),
     .core_start         (core_start),
     .cfg_width          (cfg_width),
@@ -198,6 +202,7 @@
     .cfg_dst_addr       (cfg_dst_addr),
     .cfg_dst_stride     (cfg_dst_stride),
     .cfg_threshold      (cfg_threshold),
+    .cfg_bypass         (cfg_bypass),
     .cfg_coef           (cfg_coef),
     .core_busy          (core_busy),
     .frame_done         (frame_done),
@@ -395,6 +400,7 @@
         .in_tag       ({lane_row, lane_group}),
         .in_window    (window),
         .cfg_threshold(cfg_threshold),
+        .cfg_bypass   (cfg_bypass),
         .cfg_coef_even(cfg_coef[48 * (i % 2) +: 48]),
         .cfg_coef_odd (cfg_coef[48 * (2 + i % 2) +: 48]),
         .out_valid    (lane_out_valid[i]),
--- a/rtl/lamu_lane.v
+++ b/rtl/lamu_lane.v
@@ -6,6 +6,7 @@
   input  wire [8:0]   in_tag,
   input  wire [299:0] in_window,
   input  wire [7:0]   cfg_threshold,
+  input  wire         cfg_bypass,
   input  wire [47:0]  cfg_coef_even,
   input  wire [47:0]  cfg_coef_odd,
   output reg          out_valid,
@@ -213,6 +214,7 @@
   reg [14:0] group4_sum;
   reg [13:0] group5_sum;
   reg [7:0]  threshold;
+  reg        bypass;
   reg [47:0] coefficients;
 
   // The row bit of the tag gives the phase, because a lane's column parity is fixed.
@@ -227,6 +229,7 @@
     group4_sum <= group4_input;
     group5_sum <= group5_input;
     threshold <= cfg_threshold;
+    bypass <= cfg_bypass;
     coefficients <= in_tag[4] ? cfg_coef_odd : cfg_coef_even;
   end
 
@@ -294,7 +297,7 @@
 
   always @(posedge stage5_clk) begin
     stage5_tag <= stage4_tag;
-    replace_centre <= replace_input;
+    replace_centre <= replace_input & ~bypass;
     stage5_centre_product <= centre_product;
     stage5_replacement_product <= replacement_product;
     group_sum_word <= group_level3[24:0];
--- a/rtl/lamu_register_file.v
+++ b/rtl/lamu_register_file.v
@@ -27,10 +27,11 @@
   output wire [39:0]  config_dst_addr,
   output wire [23:0]  config_dst_stride,
   output wire [7:0]   config_threshold,
+  output wire         config_bypass,
   output wire [191:0] config_coef
 );
 
-  localparam [31:0] IDENTIFIER = 32'h4C4D0100;
+  localparam [31:0] IDENTIFIER = 32'h4C4D0101;
 
   reg         irq_enable;
   reg         done;
@@ -47,6 +48,7 @@
   reg [7:0]   dst_addr_high;
   reg [23:6]  dst_stride;
   reg [7:0]   threshold;
+  reg         bypass;
   wire [127:0] coef_low_words;
   wire [63:0]  coef_high_words;
 
@@ -244,10 +246,13 @@
   );
 
   always @(posedge threshold_clock) begin
-    if (!reset_n)
+    if (!reset_n) begin
       threshold <= 8'd32;
-    else
+      bypass <= 1'b0;
+    end else begin
       threshold <= reg_wdata[7:0];
+      bypass <= reg_wdata[8];
+    end
   end
 
   // coefficients, phase p at words 16 + 2p and 17 + 2p
@@ -304,6 +309,7 @@
   assign config_dst_addr = {dst_addr_high, dst_addr_low, 6'd0};
   assign config_dst_stride = {dst_stride, 6'd0};
   assign config_threshold = threshold;
+  assign config_bypass = bypass;
 
   // read data
   // status reads include this cycle's events, which keeps a read from
@@ -325,7 +331,7 @@
         5'd10:   read_data = {dst_addr_low, 6'd0};
         5'd11:   read_data = {24'd0, dst_addr_high};
         5'd12:   read_data = {8'd0, dst_stride, 6'd0};
-        5'd13:   read_data = {24'd0, threshold};
+        5'd13:   read_data = {23'd0, bypass, threshold};
         5'd16:   read_data = coef_low_words[31:0];
         5'd17:   read_data = {16'd0, coef_high_words[15:0]};
         5'd18:   read_data = coef_low_words[63:32];
