--- a/tb/kopje_vxp_tb.sv
+++ b/tb/kopje_vxp_tb.sv
@@ -33,6 +33,12 @@ module kopje_vxp_tb;
   localparam int TILE_PERIOD_LIMIT = 2068;
   localparam int MAX_VOXELS = MAX_TILES * TILE_BEATS;
 
+  // overflow mark, bit 53 of slot 3, and its place in a voxel line
+  localparam int MARK_BIT  = 245;
+  localparam int MARK_LINE = 212;
+  localparam int MARK_HOLD_MIN = 20;
+  localparam int MARK_HOLD_MAX = 120;
+
   // timing
   localparam real REG_PERIOD_NS   = 20.0;
   localparam real REG_PHASE_NS    = 7.3;
@@ -167,7 +173,7 @@ module kopje_vxp_tb;
   endfunction
 
   task automatic load_case(input string name);
-    string dir = {"tests/cases/", name, "/"};
+    string dir = {"eco/overflow/cases/", name, "/"};
     int total = 0;
     int voxel = 0;
 
@@ -253,6 +259,9 @@ module kopje_vxp_tb;
   int  out_beat = 0;
   int  out_voxel = 0;
   int  tiles_out = 0;
+  int  tile_marks = 0;
+  int  marks_out = 0;
+  longint beats_taken = 0;
 
   // Commit state that a core reset touches
   int          next_commit = 0;
@@ -279,6 +288,7 @@ module kopje_vxp_tb;
     end
     expected_tiles.delete();
     out_beat = 0;
+    tile_marks = 0;
     clear_expected_counts();
     tile_base = src_next < num_beats ? beat_tile[src_next] : num_tiles;
     next_commit = tile_base;
@@ -366,12 +376,32 @@ module kopje_vxp_tb;
   bit     sink_state = 1'b1;
   longint first_beat_cycle [$];
 
+  int     mark_hold = 0;
+  bit     hold_marked = 1'b0;
+  longint mark_held_beat = -1;
+  int     marks_held = 0;
+  longint mark_wait_cycles = 0;
+
   function automatic logic [255:0] slot_data(input logic [255:0] line);
     logic [255:0] data = '0;
     for (int k = 0; k < 4; k++) data[64*k +: 64] = {11'b0, line[53*k +: 53]};
+    data[MARK_BIT] = line[MARK_LINE];
     return data;
   endfunction
 
+  // Tell whether the next beat to be taken is marked, from the voxel lines of its tile.
+  function automatic bit next_beat_marked();
+    int tile = out_tile;
+    int voxel = out_voxel;
+    if (out_beat == 0) begin
+      if (expected_tiles.size() == 0) return 1'b0;
+      tile = expected_tiles[0];
+      voxel = tile_first_voxel[tile];
+    end
+    return voxel < tile_first_voxel[tile + 1] && int'(voxel_line[voxel][234:224]) == out_beat
+           && voxel_line[voxel][MARK_LINE];
+  endfunction
+
   task automatic take_beat();
     logic [255:0] want_data = '0;
     logic [3:0]   want_user = '0;
@@ -393,16 +423,23 @@ module kopje_vxp_tb;
       want_user = voxel_line[out_voxel][219:216];
       out_voxel++;
     end
-    if (vx_tdata !== want_data || vx_tuser !== want_user || vx_tlast !== (out_beat == TILE_BEATS - 1))
+    if (vx_tdata[MARK_BIT] !== want_data[MARK_BIT])
+      fail($sformatf("tile %0d beat %0d: overflow mark %b with user %b, want %b with user %b", out_tile,
+                     out_beat, vx_tdata[MARK_BIT], vx_tuser, want_data[MARK_BIT], want_user));
+    else if (vx_tdata !== want_data || vx_tuser !== want_user || vx_tlast !== (out_beat == TILE_BEATS - 1))
       fail($sformatf("tile %0d beat %0d: got user %b last %b data %h, want user %b last %b data %h",
                      out_tile, out_beat, vx_tuser, vx_tlast, vx_tdata, want_user,
                      out_beat == TILE_BEATS - 1, want_data));
+    tile_marks += int'(want_data[MARK_BIT]);
+    beats_taken++;
 
     out_beat++;
     if (out_beat == TILE_BEATS) begin
       out_beat = 0;
       tiles_out++;
-      $display("[%0t] tile %0d out, cycle %0d", $time, out_tile, cycle);
+      marks_out += tile_marks;
+      $display("[%0t] tile %0d out, cycle %0d, %0d marked beats", $time, out_tile, cycle, tile_marks);
+      tile_marks = 0;
     end
   endtask
 
@@ -426,7 +463,18 @@ module kopje_vxp_tb;
       end
       default: sink_state = 1'b1;
     endcase
-    vx_tready <= sink_state && !sink_hold && !(sink_mode == 2 && $urandom_range(7, 0) == 0);
+
+    // hold each marked beat once, so that the beats behind it queue up
+    if (hold_marked && mark_hold == 0 && mark_held_beat != beats_taken && next_beat_marked()) begin
+      mark_hold = $urandom_range(MARK_HOLD_MAX, MARK_HOLD_MIN);
+      mark_held_beat = beats_taken;
+      marks_held++;
+    end
+    if (mark_hold > 0) begin
+      mark_hold--;
+      if (vx_tvalid === 1'b1 && vx_tdata[MARK_BIT] === 1'b1) mark_wait_cycles++;
+    end
+    vx_tready <= sink_state && !sink_hold && mark_hold == 0 && !(sink_mode == 2 && $urandom_range(7, 0) == 0);
   end
 
   // ---------------------------------------------------------------------------------------------
@@ -487,6 +535,19 @@ module kopje_vxp_tb;
     if (armed && reg_ack !== 1'b0) fail("reg_ack still high after reg_rst_n fell");
   end
 
+  // report the access in the first cycle after each reset
+  always @(posedge rst_n) begin
+    @(posedge clk);
+    #(0.1);
+    $display("[%0t] pt_tvalid %b in the first clk cycle after the core reset", $time, pt_tvalid);
+  end
+
+  always @(posedge reg_rst_n) begin
+    @(posedge reg_clk);
+    #(REG_HOLD_NS + 0.1);
+    $display("[%0t] reg_req %b in the first reg_clk cycle after the register reset", $time, reg_req);
+  end
+
   // ---------------------------------------------------------------------------------------------
   // Register host
 
@@ -738,6 +799,8 @@ module kopje_vxp_tb;
     $display("[%0t] counters: %0d tiles, %0d drops, overflows %0d %0d %0d %0d", $time, tiles_in,
              expected_drops, expected_overflow[0], expected_overflow[1], expected_overflow[2],
              expected_overflow[3]);
+    $display("[%0t] %0d marked beats out, %0d held with a marked beat waiting for %0d cycles", $time,
+             marks_out, marks_held, mark_wait_cycles);
   endtask
 
   // After a core reset: the register side has seen it, the queue holds only what is expected and
@@ -789,6 +852,7 @@ module kopje_vxp_tb;
     int ahead;
     load_case("random");
     scramble = 1'b1;
+    hold_marked = 1'b1;
 
     // hold the first beat of tile 0 with no configuration
     start_streams(2, 2, tile_first_beat[1]);
@@ -885,9 +949,17 @@ module kopje_vxp_tb;
     check_counters();
   endtask
 
-  // Core reset alone, after an odd and after an even number of commits
-  task automatic run_core_reset();
+  // Read ID in the first reg_clk cycle after a core reset. The register file must keep its values.
+  task automatic access_after_core_reset();
     logic [31:0] data;
+    reg_read(REG_ID, data);
+    if (data !== ID_VALUE) fail($sformatf("ID reads %h in the first cycle after a core reset", data));
+    check_config_regs();
+  endtask
+
+  // Core reset alone, after an odd and after an even number of commits, then in a marked tile
+  task automatic run_core_reset();
+    localparam int MARK_TILE = 6;
     int resent;
     load_case("random");
     start_streams(1, 1);
@@ -899,8 +971,7 @@ module kopje_vxp_tb;
     core_reset_assert();
     #(40);
     core_reset_release();
-    reg_read(REG_ID, data);
-    if (data !== ID_VALUE) fail($sformatf("ID reads %h in the first cycle after a core reset", data));
+    access_after_core_reset();
     check_after_core_reset(1'b1);
     commit_through(tile_base + 1);
 
@@ -915,15 +986,29 @@ module kopje_vxp_tb;
     core_reset_assert();
     #(25);
     core_reset_release();
-    reg_read(REG_ID, data);
-    if (data !== ID_VALUE) fail($sformatf("ID reads %h in the first cycle after a core reset", data));
+    access_after_core_reset();
 
     // the static resend stands in for that tile's commit
     check_after_core_reset(1'b1, 1);
     static_in_force = 1'b1;
     cfg_in_force = tile_cfg(resent) | 61'(1) << 60;
     next_commit = resent + 1;
+    src_stop = tile_first_beat[MARK_TILE];
+    commit_through(MARK_TILE - 1);
+    wait_output_done();
+    check_counters();
+
+    // Reset in mid-tile with the marked beats of the tile before it on their way out and marked
+    // words in both buffers. The next tiles revisit those voxels with four points or fewer.
     src_stop = MAX_BEATS;
+    commit_through(MARK_TILE + 1);
+    while (!(out_tile == MARK_TILE && out_beat >= 120 && src_next >= tile_first_beat[MARK_TILE + 1] + 100))
+      @(posedge clk);
+    core_reset_assert();
+    #(30);
+    core_reset_release();
+    access_after_core_reset();
+    check_after_core_reset(1'b1);
     commit_through(num_tiles - 1);
     wait_output_done();
     check_counters();
@@ -972,6 +1057,7 @@ module kopje_vxp_tb;
     wait_accepted(src_stop);
     poll_status(ST_LEVEL | ST_CROSSING | ST_SNAPSHOT, ST_SNAPSHOT, "an empty queue", status);
     commit_into_reset(tile_cfg(5));
+    check_reset_registers();
     #(500);
     poll_status(ST_SNAPSHOT, ST_SNAPSHOT, "a snapshot", status);
     #(500);
@@ -1215,8 +1301,11 @@ module kopje_vxp_tb;
     wait_output_done();
     check_counters();
 
-    // both resets again, reg_rst_n held past the clear with a STATUS read across its end
+    // Both resets again, reg_rst_n held past the clear with a STATUS read across its end. The
+    // first point of one more tile is offered from the first clk cycle after rst_n rises.
     core_reset_assert();
+    restart_case(0);
+    src_stop = tile_first_beat[1];
     fork
       reg_reset_pulse(REG_HELD_NS);
       begin
@@ -1232,10 +1321,6 @@ module kopje_vxp_tb;
     join
     check_after_core_reset(1'b1);
     check_config_regs();
-
-    // one more tile
-    restart_case(0);
-    src_stop = tile_first_beat[1];
     commit_through(0);
     wait_output_done();
     check_counters();
@@ -1254,7 +1339,10 @@ module kopje_vxp_tb;
 
     case (test_name)
       "workload":    run_workload();
-      "merge":       run_case("merge", 0, 1);
+      "merge": begin
+        hold_marked = 1'b1;
+        run_case("merge", 0, 1);
+      end
       "range":       run_case("range", 1, 1);
       "partial":     run_case("partial", 1, 1);
       "stalls":      run_stalls();
--- a/tb/vxp_bank_tb.sv
+++ b/tb/vxp_bank_tb.sv
@@ -11,7 +11,7 @@ module vxp_bank_tb;
   localparam int DRAIN_CREDITS = 2;
   localparam int DRAIN_QUEUE   = 4;
   localparam int CLEAR_WORDS   = 256;
-  localparam int BEAT_W        = SLOTS + DRN_W;
+  localparam int BEAT_W        = 1 + SLOTS + DRN_W;
 
   // run limits
   localparam int  WATCHDOG_CYCLES = 20000;
@@ -29,6 +29,7 @@ module vxp_bank_tb;
   logic              drn_valid;
   logic [DRN_W-1:0]  drn_data;
   logic [SLOTS-1:0]  drn_mask;
+  logic              drn_overflow;
   logic              drn_ready = 1'b0;
   logic              seq_swap = 1'b0;
   logic              seq_ready;
@@ -47,6 +48,7 @@ module vxp_bank_tb;
     .drn_valid    (drn_valid),
     .drn_data     (drn_data),
     .drn_mask     (drn_mask),
+    .drn_overflow (drn_overflow),
     .drn_ready    (drn_ready),
     .seq_swap     (seq_swap),
     .seq_ready    (seq_ready),
@@ -120,8 +122,9 @@ module vxp_bank_tb;
   bit fill_buffer = 1'b0;
 
   // voxel words of both buffers
-  int               word_count  [2][BANK_WORDS];
-  logic [REC_W-1:0] word_record [2][BANK_WORDS][SLOTS];
+  int               word_count    [2][BANK_WORDS];
+  logic [REC_W-1:0] word_record   [2][BANK_WORDS][SLOTS];
+  bit               word_overflow [2][BANK_WORDS];
 
   // drain
   int                drain_position = BANK_WORDS;
@@ -140,6 +143,7 @@ module vxp_bank_tb;
   bit               expected_drn_valid = 1'b0;
   logic [DRN_W-1:0] expected_drn_data = '0;
   logic [SLOTS-1:0] expected_drn_mask = '0;
+  bit               expected_drn_overflow = 1'b0;
   bit               data_known = 1'b0;
   bit               expected_seq_ready = 1'b0;
   bit               expected_seq_cleared = 1'b0;
@@ -152,10 +156,12 @@ module vxp_bank_tb;
   int total_points = 0;
   int total_overflows = 0;
   int total_beats = 0;
+  int total_marks = 0;
   int total_resets = 0;
 
-  // form the drain beat of one voxel word
-  function automatic logic [BEAT_W-1:0] voxel_beat(int count, logic [REC_W-1:0] records [SLOTS]);
+  // form the drain beat of one voxel word, with its overflow flag on top
+  function automatic logic [BEAT_W-1:0] voxel_beat(int count, logic [REC_W-1:0] records [SLOTS],
+                                                   bit overflow);
     logic [SLOTS-1:0] mask = '0;
     logic [DRN_W-1:0] data = '0;
     int mean [3];
@@ -174,13 +180,14 @@ module vxp_bank_tb;
       data[slot * SLOT_W +: SLOT_W] = field;
       mask[slot] = 1'b1;
     end
-    return {mask, data};
+    return {overflow, mask, data};
   endfunction
 
   task automatic clear_buffers();
     for (int buffer = 0; buffer < 2; buffer++) begin
       for (int word = 0; word < BANK_WORDS; word++) begin
         word_count[buffer][word] = 0;
+        word_overflow[buffer][word] = 1'b0;
         for (int slot = 0; slot < SLOTS; slot++) word_record[buffer][word][slot] = '0;
       end
     end
@@ -257,7 +264,7 @@ module vxp_bank_tb;
     expected_dist_ready = take;
     expected_drn_valid = send;
     if (send) begin
-      {expected_drn_mask, expected_drn_data} = drain_queue[0];
+      {expected_drn_overflow, expected_drn_mask, expected_drn_data} = drain_queue[0];
       data_known = 1'b1;
     end
     expected_seq_ready = cleared && !fill_open && idle && !swap_taken;
@@ -278,6 +285,7 @@ module vxp_bank_tb;
         total_points++;
         if (word_count[fill_buffer][head_address] == SLOTS) begin
           overflow_due[same_voxel ? 0 : 1] = 1'b1;
+          word_overflow[fill_buffer][head_address] = 1'b1;
           total_overflows++;
         end else begin
           word_record[fill_buffer][head_address][word_count[fill_buffer][head_address]] = head[REC_W-1:0];
@@ -312,6 +320,7 @@ module vxp_bank_tb;
       void'(drain_queue.pop_front());
       drain_sent++;
       total_beats++;
+      total_marks += int'(expected_drn_overflow);
       if (drain_sent == BANK_WORDS) begin
         drain_sent = 0;
         tiles_drained++;
@@ -328,8 +337,10 @@ module vxp_bank_tb;
     loaded_beat = writing_beat;
     drain_loaded = drain_writing;
     if (reading) begin
-      writing_beat = voxel_beat(word_count[drain_from][drain_position], word_record[drain_from][drain_position]);
+      writing_beat = voxel_beat(word_count[drain_from][drain_position], word_record[drain_from][drain_position],
+                                word_overflow[drain_from][drain_position]);
       word_count[drain_from][drain_position] = 0;
+      word_overflow[drain_from][drain_position] = 1'b0;
       for (int slot = 0; slot < SLOTS; slot++) word_record[drain_from][drain_position][slot] = '0;
     end
     if (swap_taken) begin
@@ -355,6 +366,10 @@ module vxp_bank_tb;
     if (cnt_overflow !== expected_cnt_overflow) begin
       fail($sformatf("cnt_overflow %b, expected %b", cnt_overflow, expected_cnt_overflow));
     end
+    if (expected_drn_valid && drn_overflow !== expected_drn_overflow) begin
+      fail($sformatf("drain beat %0d: drn_overflow %b with mask %b, expected %b with mask %b", drain_sent,
+                     drn_overflow, drn_mask, expected_drn_overflow, expected_drn_mask));
+    end
     if (data_known && (drn_mask !== expected_drn_mask || drn_data !== expected_drn_data)) begin
       for (int slot = 0; slot < SLOTS; slot++) begin
         if (drn_mask[slot] !== expected_drn_mask[slot] || drn_data[slot * SLOT_W +: SLOT_W] !== expected_drn_data[slot * SLOT_W +: SLOT_W]) begin
@@ -624,8 +639,8 @@ module vxp_bank_tb;
       settle++;
       if (settle == SETTLE_CYCLES) begin
         if (total_drained == 0) fail("no tile was drained");
-        $display("[%0t] %0d tiles drained, %0d beats, %0d points, %0d overflows, %0d resets", $time,
-                 total_drained, total_beats, total_points, total_overflows, total_resets);
+        $display("[%0t] %0d tiles drained, %0d beats, %0d marked, %0d points, %0d overflows, %0d resets",
+                 $time, total_drained, total_beats, total_marks, total_points, total_overflows, total_resets);
         finish_run();
       end
     end else begin
