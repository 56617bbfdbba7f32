diff -ruN a/rtl/vxp_merge.sv b/rtl/vxp_merge.sv
--- a/rtl/vxp_merge.sv
+++ b/rtl/vxp_merge.sv
@@ -180,7 +180,7 @@
 
     if (half == 1) begin : g_overflow
       always_ff @(posedge main_clk) begin
-        main_overflow <= skid_valid ? skid_overflow : up_overflow;
+        main_overflow <= up_overflow;
       end
 
       always_ff @(posedge skid_clk) begin
