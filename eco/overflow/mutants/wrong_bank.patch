diff -ruN a/rtl/vxp_merge_pair.sv b/rtl/vxp_merge_pair.sv
--- a/rtl/vxp_merge_pair.sv
+++ b/rtl/vxp_merge_pair.sv
@@ -76,7 +76,7 @@
 
   // alternate the banks strictly
   assign head = buffer[turn][read_ptr[turn]];
-  assign head_overflow = buffer_overflow[turn][read_ptr[turn]];
+  assign head_overflow = buffer_overflow[~turn][read_ptr[~turn]];
 
   // Spend a returning credit in the cycle it arrives. Two credits then cover the round trip to
   // level two with one cycle to spare, which absorbs a bank beat that comes a cycle late.
