diff -ruN a/rtl/vxp_bank_ctl.sv b/rtl/vxp_bank_ctl.sv
--- a/rtl/vxp_bank_ctl.sv
+++ b/rtl/vxp_bank_ctl.sv
@@ -119,8 +119,10 @@
   end
 
   // the clear and the drain write zero
-  assign a_write_data = WORD_W'(fill_write_data & {(OVERFLOW_BIT + 1){seq_cleared && !fill_b}});
-  assign b_write_data = WORD_W'(fill_write_data & {(OVERFLOW_BIT + 1){seq_cleared && fill_b}});
+  assign a_write_data = WORD_W'(fill_write_data & {(OVERFLOW_BIT + 1){seq_cleared && !fill_b}})
+                      | WORD_W'(seq_cleared && fill_b && drain_read_overflow) << OVERFLOW_BIT;
+  assign b_write_data = WORD_W'(fill_write_data & {(OVERFLOW_BIT + 1){seq_cleared && fill_b}})
+                      | WORD_W'(seq_cleared && !fill_b && drain_read_overflow) << OVERFLOW_BIT;
 
   // return the word of the SRAM read in the previous cycle
   always_ff @(posedge clk) begin
