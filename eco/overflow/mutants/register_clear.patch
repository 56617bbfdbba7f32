diff -ruN a/rtl/vxp_regport.sv b/rtl/vxp_regport.sv
--- a/rtl/vxp_regport.sv
+++ b/rtl/vxp_regport.sv
@@ -113,13 +113,13 @@
 
   vxp_clock_gate u_file_cg (
     .clk         (clk),
-    .enable      (file_write | rst),
+    .enable      (file_write | rst | core_reset_active),
     .test_enable (scan_en),
     .gated_clk   (file_clk)
   );
 
   always_ff @(posedge file_clk) begin
-    if (rst) begin
+    if (rst | core_reset_active) begin
       origin_x <= '0;
       origin_y <= '0;
       origin_z <= '0;
