--- a/rtl/vxp_bank_fifo.sv
+++ b/rtl/vxp_bank_fifo.sv
@@ -83,8 +83,18 @@
   // check that the sender's credits never let a beat into a full FIFO
   assign full = write_pointer == {~read_pointer[INDEX_W], read_pointer[INDEX_W-1:0]};
 
+  // Check only once a reset has reached the FIFO. From an arbitrary power-up state the pointers
+  // and the sender's valid mean nothing during the three edges that the reset takes to get here.
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (!rst) begin
+    if (!rst && reset_seen) begin
       assert (!(push && full));
     end
   end
--- a/rtl/vxp_ks_fifo.sv
+++ b/rtl/vxp_ks_fifo.sv
@@ -58,8 +58,18 @@
     assign entry_q[i] = data_q;
   end
 
+  // Check only from the edge after a reset has reached the FIFO. From an arbitrary power-up state
+  // the pointers and the sender's push mean nothing until then.
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
   // check that the credits keep the FIFO from overflowing
-  assert property (@(posedge clk) disable iff (rst) push |-> (write_ptr - read_ptr) != (PTR_W + 1)'(DEPTH));
-  assert property (@(posedge clk) disable iff (rst) pop |-> head_valid);
+  assert property (@(posedge clk) disable iff (rst) reset_seen && push |-> (write_ptr - read_ptr) != (PTR_W + 1)'(DEPTH));
+  assert property (@(posedge clk) disable iff (rst) reset_seen && pop |-> head_valid);
 
 endmodule
