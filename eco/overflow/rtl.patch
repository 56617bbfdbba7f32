--- a/rtl/kopje_vxp.sv
+++ b/rtl/kopje_vxp.sv
@@ -81,6 +81,7 @@ module kopje_vxp (
   logic [3:0]              drn_valid;
   logic [3:0][DRN_W-1:0]   drn_data;
   logic [3:0][SLOTS-1:0]   drn_mask;
+  logic [3:0]              drn_overflow;
   logic [3:0]              drn_ready;
   logic [3:0]              seq_swap;
   logic [3:0]              seq_ready;
@@ -91,6 +92,7 @@ module kopje_vxp (
   // voxel output
   logic                    vx_tvalid_reg;
   logic [DRN_W-1:0]        vx_data;
+  logic                    vx_overflow;
 
   // counters and register side
   logic [5:0][31:0]        counts;
@@ -249,6 +251,7 @@ module kopje_vxp (
     .drn_valid    (drn_valid[0]),
     .drn_data     (drn_data[0]),
     .drn_mask     (drn_mask[0]),
+    .drn_overflow (drn_overflow[0]),
     .drn_ready    (drn_ready[0]),
     .seq_swap     (seq_swap[0]),
     .seq_ready    (seq_ready[0]),
@@ -268,6 +271,7 @@ module kopje_vxp (
     .drn_valid    (drn_valid[1]),
     .drn_data     (drn_data[1]),
     .drn_mask     (drn_mask[1]),
+    .drn_overflow (drn_overflow[1]),
     .drn_ready    (drn_ready[1]),
     .seq_swap     (seq_swap[1]),
     .seq_ready    (seq_ready[1]),
@@ -287,6 +291,7 @@ module kopje_vxp (
     .drn_valid    (drn_valid[2]),
     .drn_data     (drn_data[2]),
     .drn_mask     (drn_mask[2]),
+    .drn_overflow (drn_overflow[2]),
     .drn_ready    (drn_ready[2]),
     .seq_swap     (seq_swap[2]),
     .seq_ready    (seq_ready[2]),
@@ -306,6 +311,7 @@ module kopje_vxp (
     .drn_valid    (drn_valid[3]),
     .drn_data     (drn_data[3]),
     .drn_mask     (drn_mask[3]),
+    .drn_overflow (drn_overflow[3]),
     .drn_ready    (drn_ready[3]),
     .seq_swap     (seq_swap[3]),
     .seq_ready    (seq_ready[3]),
@@ -324,16 +330,24 @@ module kopje_vxp (
     .drn_valid (drn_valid),
     .drn_data  (drn_data),
     .drn_mask  (drn_mask),
+    .drn_overflow (drn_overflow),
     .drn_ready (drn_ready),
     .vx_taken  (vx_tvalid & vx_tready),
     .vx_valid  (vx_tvalid_reg),
     .vx_data   (vx_data),
     .vx_mask   (vx_tuser),
+    .vx_overflow (vx_overflow),
     .vx_last   (vx_tlast)
   );
 
+  // The overflow mark is bit 53 of slot 3, the bit above its data.
   for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
-    assign vx_tdata[slot*SLOT_PAD_W +: SLOT_PAD_W] = SLOT_PAD_W'(vx_data[slot*SLOT_W +: SLOT_W]);
+    if (slot == SLOTS - 1) begin : g_mark
+      assign vx_tdata[slot*SLOT_PAD_W +: SLOT_PAD_W] =
+        SLOT_PAD_W'({vx_overflow, vx_data[slot*SLOT_W +: SLOT_W]});
+    end else begin : g_plain
+      assign vx_tdata[slot*SLOT_PAD_W +: SLOT_PAD_W] = SLOT_PAD_W'(vx_data[slot*SLOT_W +: SLOT_W]);
+    end
   end
 
   // counters
--- a/rtl/vxp_bank.sv
+++ b/rtl/vxp_bank.sv
@@ -15,6 +15,7 @@ module vxp_bank
   output logic              drn_valid,
   output logic [DRN_W-1:0]  drn_data,
   output logic [SLOTS-1:0]  drn_mask,
+  output logic              drn_overflow,
   input  logic              drn_ready,
 
   // tile sequencer
@@ -55,6 +56,7 @@ module vxp_bank
   logic                           drain_write;
   logic [ADDR_W-1:0]              drain_address;
   logic [OVERFLOW_BIT-1:0]        drain_read_data;
+  logic                           drain_read_overflow;
 
   // the bits above the overflow flag are always zero and never read
   logic [1:0]                     a_enable;
@@ -125,9 +127,11 @@ module vxp_bank
     .mem_write     (drain_write),
     .mem_address   (drain_address),
     .mem_read_data (drain_read_data),
+    .mem_read_overflow (drain_read_overflow),
     .drn_valid     (drn_valid),
     .drn_data      (drn_data),
     .drn_mask      (drn_mask),
+    .drn_overflow  (drn_overflow),
     .drn_ready     (drn_ready)
   );
 
@@ -150,6 +154,7 @@ module vxp_bank
     .drain_write     (drain_write),
     .drain_address   (drain_address),
     .drain_read_data (drain_read_data),
+    .drain_read_overflow (drain_read_overflow),
     .a_enable        (a_enable),
     .a_write         (a_write),
     .a_address       (a_address),
--- a/rtl/vxp_bank_ctl.sv
+++ b/rtl/vxp_bank_ctl.sv
@@ -27,6 +27,7 @@ module vxp_bank_ctl
   input  logic                    drain_write,
   input  logic [ADDR_W-1:0]       drain_address,
   output logic [OVERFLOW_BIT-1:0] drain_read_data,
+  output logic                    drain_read_overflow,
 
   // buffer A
   output logic [1:0]              a_enable,
@@ -132,5 +133,6 @@ module vxp_bank_ctl
 
   assign fill_read_data = fill_b ? b_read_data : a_read_data;
   assign drain_read_data = fill_b ? a_read_data[OVERFLOW_BIT-1:0] : b_read_data[OVERFLOW_BIT-1:0];
+  assign drain_read_overflow = fill_b ? a_read_data[OVERFLOW_BIT] : b_read_data[OVERFLOW_BIT];
 
 endmodule
--- a/rtl/vxp_drain.sv
+++ b/rtl/vxp_drain.sv
@@ -16,11 +16,13 @@ module vxp_drain
   output logic                    mem_write,
   output logic [ADDR_W-1:0]       mem_address,
   input  logic [OVERFLOW_BIT-1:0] mem_read_data,
+  input  logic                    mem_read_overflow,
 
   // merge link
   output logic                    drn_valid,
   output logic [DRN_W-1:0]        drn_data,
   output logic [SLOTS-1:0]        drn_mask,
+  output logic                    drn_overflow,
   input  logic                    drn_ready
 );
 
@@ -52,6 +54,7 @@ module vxp_drain
   logic                             sum_clk;
   logic                             loaded;
   logic [VOXEL_W-1:0]               voxel;
+  logic                             voxel_overflow;
   logic [AXES-1:0][SUM_W-1:0]       sum;
 
   logic [COUNT_W-1:0]               count;
@@ -61,7 +64,9 @@ module vxp_drain
   logic [QUEUE_INDEX_W:0]           queue_write;
   logic [QUEUE_INDEX_W:0]           queue_read;
   logic [ENTRY_W-1:0]               queue_entry [QUEUE_DEPTH];
+  logic [QUEUE_DEPTH-1:0]           queue_overflow;
   logic [ENTRY_W-1:0]               head;
+  logic                             head_overflow;
   logic [COUNT_W-1:0]               head_count;
   logic [SLOTS-1:0][SLOT_W-1:0]     beat;
   logic [SLOTS-1:0]                 beat_mask;
@@ -129,6 +134,7 @@ module vxp_drain
 
   always_ff @(posedge word_clk) begin
     voxel <= mem_read_data;
+    voxel_overflow <= mem_read_overflow;
   end
 
   always_ff @(posedge sum_clk) begin
@@ -158,6 +164,7 @@ module vxp_drain
   for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
     logic               entry_clk;
     logic [ENTRY_W-1:0] stored;
+    logic               stored_overflow;
 
     vxp_clock_gate u_cg (
       .clk         (clk),
@@ -168,9 +175,11 @@ module vxp_drain
 
     always_ff @(posedge entry_clk) begin
       stored <= {mean, voxel};
+      stored_overflow <= voxel_overflow;
     end
 
     assign queue_entry[index] = stored;
+    assign queue_overflow[index] = stored_overflow;
   end
 
   // send while a credit is held or comes back in this cycle
@@ -199,6 +208,7 @@ module vxp_drain
   // form the offsets of the head voxel and clear the empty slots
   assign head = queue_entry[queue_read[QUEUE_INDEX_W-1:0]];
   assign head_count = head[COUNT_LSB +: COUNT_W];
+  assign head_overflow = queue_overflow[queue_read[QUEUE_INDEX_W-1:0]];
 
   always_comb begin
     for (int slot = 0; slot < SLOTS; slot++) begin
@@ -234,6 +244,17 @@ module vxp_drain
 
     assign drn_data[slot * SLOT_W +: SLOT_W] = slot_data;
     assign drn_mask[slot] = slot_mask;
+
+    // A voxel with a dropped point is full, so the flag goes with slot 3's data.
+    if (slot == SLOTS - 1) begin : g_overflow
+      logic slot_overflow;
+
+      always_ff @(posedge slot_clk) begin
+        slot_overflow <= head_overflow;
+      end
+
+      assign drn_overflow = slot_overflow;
+    end
   end
 
 endmodule
--- a/rtl/vxp_merge.sv
+++ b/rtl/vxp_merge.sv
@@ -11,6 +11,7 @@ module vxp_merge
   input  logic [3:0]            drn_valid,
   input  logic [3:0][DRN_W-1:0] drn_data,
   input  logic [3:0][SLOTS-1:0] drn_mask,
+  input  logic [3:0]            drn_overflow,
   output logic [3:0]            drn_ready,
 
   // voxel pins
@@ -18,6 +19,7 @@ module vxp_merge
   output logic                  vx_valid,
   output logic [DRN_W-1:0]      vx_data,
   output logic [SLOTS-1:0]      vx_mask,
+  output logic                  vx_overflow,
   output logic                  vx_last
 );
 
@@ -27,6 +29,11 @@ module vxp_merge
 
   logic [1:0]                  pair_valid;
   logic [1:0][BEAT_W-1:0]      pair_beat;
+  logic [1:0]                  pair_overflow;
+  logic [1:0][1:0]             side_overflow;
+  logic                        up_overflow;
+  logic                        main_overflow;
+  logic                        skid_overflow;
   logic [1:0]                  pair_credit;
   logic [1:0][1:0][BEAT_W-1:0] side_buffer;
   logic [1:0]                  write_ptr;
@@ -53,9 +60,11 @@ module vxp_merge
       .drn_valid   (drn_valid[2*pair +: 2]),
       .drn_data    (drn_data[2*pair +: 2]),
       .drn_mask    (drn_mask[2*pair +: 2]),
+      .drn_overflow (drn_overflow[2*pair +: 2]),
       .drn_ready   (drn_ready[2*pair +: 2]),
       .pair_valid  (pair_valid[pair]),
       .pair_beat   (pair_beat[pair]),
+      .pair_overflow (pair_overflow[pair]),
       .pair_credit (pair_credit[pair])
     );
   end
@@ -79,6 +88,17 @@ module vxp_merge
         end
 
         assign side_buffer[pair][index][half*HALF_W +: HALF_W] = stored;
+
+        // keep the overflow flag with the upper half
+        if (half == 1) begin : g_overflow
+          logic stored_overflow;
+
+          always_ff @(posedge half_clk) begin
+            stored_overflow <= pair_overflow[pair];
+          end
+
+          assign side_overflow[pair][index] = stored_overflow;
+        end
       end
     end
   end
@@ -88,6 +108,7 @@ module vxp_merge
   assign pop = (fill[side] != 2'd0) & ~skid_valid;
   assign popped = {pop & side, pop & ~side};
   assign up_beat = {&beat_count, side_buffer[side][read_ptr[side]]};
+  assign up_overflow = side_overflow[side][read_ptr[side]];
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -156,10 +177,21 @@ module vxp_merge
 
     assign main_beat[LSB +: WIDTH] = main_part;
     assign skid_beat[LSB +: WIDTH] = skid_part;
+
+    if (half == 1) begin : g_overflow
+      always_ff @(posedge main_clk) begin
+        main_overflow <= skid_valid ? skid_overflow : up_overflow;
+      end
+
+      always_ff @(posedge skid_clk) begin
+        skid_overflow <= up_overflow;
+      end
+    end
   end
 
   assign vx_data = main_beat[DRN_W-1:0];
   assign vx_mask = main_beat[DRN_W +: SLOTS];
+  assign vx_overflow = main_overflow;
   // Qualify the last flag with valid, because the output register has no reset and the flag
   // must be known from reset on.
   assign vx_last = main_beat[BEAT_W] & vx_valid;
--- a/rtl/vxp_merge_pair.sv
+++ b/rtl/vxp_merge_pair.sv
@@ -11,11 +11,13 @@ module vxp_merge_pair
   input  logic [1:0]            drn_valid,
   input  logic [1:0][DRN_W-1:0] drn_data,
   input  logic [1:0][SLOTS-1:0] drn_mask,
+  input  logic [1:0]            drn_overflow,
   output logic [1:0]            drn_ready,
 
   // pair stream to level two
   output logic                  pair_valid,
   output logic [DRN_W+SLOTS-1:0] pair_beat,
+  output logic                  pair_overflow,
   input  logic                  pair_credit
 );
 
@@ -25,6 +27,7 @@ module vxp_merge_pair
 
   logic [1:0][BEAT_W-1:0]      beat_in;
   logic [1:0][1:0][BEAT_W-1:0] buffer;
+  logic [1:0][1:0]             buffer_overflow;
   logic [1:0]                  write_ptr;
   logic [1:0]                  read_ptr;
   logic [1:0][1:0]             fill;
@@ -33,6 +36,7 @@ module vxp_merge_pair
   logic [1:0]                  credits;
   logic                        send;
   logic [BEAT_W-1:0]           head;
+  logic                        head_overflow;
 
   // input buffers, two beats for each bank
   for (genvar bank = 0; bank < 2; bank++) begin : g_bank
@@ -55,12 +59,24 @@ module vxp_merge_pair
         end
 
         assign buffer[bank][index][half*HALF_W +: HALF_W] = stored;
+
+        // keep the overflow flag with the upper half
+        if (half == 1) begin : g_overflow
+          logic stored_overflow;
+
+          always_ff @(posedge half_clk) begin
+            stored_overflow <= drn_overflow[bank];
+          end
+
+          assign buffer_overflow[bank][index] = stored_overflow;
+        end
       end
     end
   end
 
   // alternate the banks strictly
   assign head = buffer[turn][read_ptr[turn]];
+  assign head_overflow = buffer_overflow[turn][read_ptr[turn]];
 
   // Spend a returning credit in the cycle it arrives. Two credits then cover the round trip to
   // level two with one cycle to spare, which absorbs a bank beat that comes a cycle late.
@@ -106,6 +122,16 @@ module vxp_merge_pair
     end
 
     assign pair_beat[half*HALF_W +: HALF_W] = stored;
+
+    if (half == 1) begin : g_overflow
+      logic stored_overflow;
+
+      always_ff @(posedge out_clk) begin
+        stored_overflow <= head_overflow;
+      end
+
+      assign pair_overflow = stored_overflow;
+    end
   end
 
 endmodule
