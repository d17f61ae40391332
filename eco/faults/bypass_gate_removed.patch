deliberate test bug: the replacement decision is no longer masked by BYPASS

--- a/rtl/lamu_lane.v
+++ b/rtl/lamu_lane.v
@@ -297,7 +297,7 @@
 
   always @(posedge stage5_clk) begin
     stage5_tag <= stage4_tag;
-    replace_centre <= replace_input & ~bypass;
+    replace_centre <= replace_input;
     stage5_centre_product <= centre_product;
     stage5_replacement_product <= replacement_product;
     group_sum_word <= group_level3[24:0];
