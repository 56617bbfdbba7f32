--- a/rtl/kopje_vxp.sv
+++ b/rtl/kopje_vxp.sv
@@ -46,6 +46,7 @@
   logic                    rst_cdc;
   logic                    rst_dist;
   logic                    reg_rst;
+  logic                    reg_rst_q;
   logic                    keysort_rst_n;
   logic [3:0]              bank_rst_n;
 
@@ -146,9 +147,15 @@
     rst_dist <= ~core_release[3];
   end
 
-  // Reset the register side straight from its synchronizer, so that its acknowledge registers are
-  // cleared at the first reg_clk edge and the core never ends its notice on a stale acknowledge.
-  assign reg_rst = ~reg_sync_rst_n;
+  // Register the register side's reset once more, as the core side does, so that the assertion,
+  // which arrives at any point of the reg_clk period, is taken by this one register and every
+  // register of the register side takes it from here at the same reg_clk edge. A request toggle
+  // then never changes one edge before the notice that the core's hold waits for.
+  always_ff @(posedge reg_clk) begin
+    reg_rst_q <= ~reg_sync_rst_n;
+  end
+
+  assign reg_rst = reg_rst_q;
 
   // Block stream transfers from the edge a core reset asserts until the top's units have been
   // reset. A pulse shorter than a cycle releases the synchronizer two edges later, before the
@@ -156,9 +163,10 @@
   assign pt_tready = pt_tready_reg & core_sync_rst_n & core_release[3];
   assign vx_tvalid = vx_tvalid_reg & core_sync_rst_n & core_release[3];
 
-  // block register transfers at the edge a register reset asserts
-  assign reg_ack = reg_ack_reg & reg_sync_rst_n;
-  assign reg_rdata = reg_rdata_reg & {32{reg_sync_rst_n}};
+  // Block register transfers from the edge a register reset asserts until the register side has
+  // been reset, one reg_clk edge after the synchronizer releases.
+  assign reg_ack = reg_ack_reg & reg_sync_rst_n & ~reg_rst_q;
+  assign reg_rdata = reg_rdata_reg & {32{reg_sync_rst_n & ~reg_rst_q}};
 
   // point input
   assign intake_enable = core_ready & banks_cleared;
--- a/rtl/vxp_regport.sv
+++ b/rtl/vxp_regport.sv
@@ -86,7 +86,10 @@
   assign pending = req_q & ~ack;
   assign counter_read = ~we_q & (addr_q >= ADDR_TILES) & (addr_q <= ADDR_OVERFLOW3);
   assign commit_write = we_q & (addr_q == ADDR_COMMIT) & wdata_q[0];
-  assign complete = pending & ~(counter_read & ~snap_valid) & ~(commit_write & commit_busy);
+  // A COMMIT write also waits at the edge at which a core reset is seen, so that it cannot take the
+  // place of the static commit that the reset sends again.
+  assign complete = pending & ~(counter_read & ~snap_valid)
+                  & ~(commit_write & (commit_busy | core_reset_seen));
   assign write = complete & we_q;
   assign commit_capture = complete & commit_write;
 
