deliberate test bug: the lanes take BYPASS from the register file instead of the value captured at START

--- a/rtl/lamu_isp.v
+++ b/rtl/lamu_isp.v
@@ -400,7 +400,7 @@
         .in_tag       ({lane_row, lane_group}),
         .in_window    (window),
         .cfg_threshold(cfg_threshold),
-        .cfg_bypass   (cfg_bypass),
+        .cfg_bypass   (config_bypass),
         .cfg_coef_even(cfg_coef[48 * (i % 2) +: 48]),
         .cfg_coef_odd (cfg_coef[48 * (2 + i % 2) +: 48]),
         .out_valid    (lane_out_valid[i]),
