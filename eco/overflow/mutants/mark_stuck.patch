diff -ruN a/rtl/kopje_vxp.sv b/rtl/kopje_vxp.sv
--- a/rtl/kopje_vxp.sv
+++ b/rtl/kopje_vxp.sv
@@ -344,7 +344,7 @@
   for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
     if (slot == SLOTS - 1) begin : g_mark
       assign vx_tdata[slot*SLOT_PAD_W +: SLOT_PAD_W] =
-        SLOT_PAD_W'({vx_overflow, vx_data[slot*SLOT_W +: SLOT_W]});
+        SLOT_PAD_W'({1'b1, vx_data[slot*SLOT_W +: SLOT_W]});
     end else begin : g_plain
       assign vx_tdata[slot*SLOT_PAD_W +: SLOT_PAD_W] = SLOT_PAD_W'(vx_data[slot*SLOT_W +: SLOT_W]);
     end
