diff -ruN a/rtl/vxp_drain.sv b/rtl/vxp_drain.sv
--- a/rtl/vxp_drain.sv
+++ b/rtl/vxp_drain.sv
@@ -208,7 +208,7 @@
   // form the offsets of the head voxel and clear the empty slots
   assign head = queue_entry[queue_read[QUEUE_INDEX_W-1:0]];
   assign head_count = head[COUNT_LSB +: COUNT_W];
-  assign head_overflow = queue_overflow[queue_read[QUEUE_INDEX_W-1:0]];
+  assign head_overflow = queue_overflow[queue_write[QUEUE_INDEX_W-1:0]];
 
   always_comb begin
     for (int slot = 0; slot < SLOTS; slot++) begin
