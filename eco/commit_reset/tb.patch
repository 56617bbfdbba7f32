--- a/tb/kopje_vxp_tb.sv
+++ b/tb/kopje_vxp_tb.sv
@@ -1327,6 +1327,261 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // Commit at the core reset notice
+
+  // Edge k is the reg_clk edge at which the register side sees a core reset and sets STATUS[4] and
+  // STATUS[8]. Edges are counted from the reg_clk edge at which a step starts, and an offset counts
+  // the edge that samples the COMMIT write from edge k.
+  localparam int  NOTICE_STATIC_TILE  = 2;
+  localparam int  NOTICE_RESET_EDGE   = 8;
+  localparam int  NOTICE_RESET_CYCLES = 5;
+  localparam int  NOTICE_FIRST_OFFSET = -6;
+  localparam int  NOTICE_LAST_OFFSET  = 10;
+  localparam int  NOTICE_PROBES       = 12;
+  localparam int  NOTICE_EDGE_LIMIT   = 400;
+  localparam real NOTICE_HELD_NS      = 1000.0;
+
+  function automatic string edge_name(input int offset);
+    return $sformatf("k%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  // rst_n falls 3 ns after edge NOTICE_RESET_EDGE and stays low for a few clk cycles
+  task automatic notice_reset();
+    repeat (NOTICE_RESET_EDGE) @(posedge reg_clk);
+    #(3.0);
+    core_reset_assert();
+    #(NOTICE_RESET_CYCLES * period_ns);
+    core_reset_release();
+  endtask
+
+  // read STATUS so that reg_ack rises at the given edge
+  task automatic status_at_edge(input int ack_edge, output logic [31:0] status);
+    repeat (ack_edge - 2) @(posedge reg_clk);
+    #(REG_HOLD_NS);
+    reg_req = 1'b1;
+    reg_we = 1'b0;
+    reg_addr = REG_STATUS;
+    repeat (2) @(posedge reg_clk);
+    #(0.5);
+    if (reg_ack !== 1'b1) fail($sformatf("STATUS read not acknowledged at edge %0d", ack_edge));
+    status = reg_rdata;
+    progress_cycle = cycle;
+    #(REG_HOLD_NS - 0.5);
+    reg_req = 1'b0;
+    do @(posedge reg_clk); while (reg_ack !== 1'b0);
+  endtask
+
+  // A read acknowledged at edge n returns the state before that edge, so STATUS[8] reads 1 from
+  // edge k + 1 on. Each edge probed takes a core reset of its own.
+  task automatic find_notice_edge(output int notice_edge, output int realign_edge);
+    logic [31:0] status;
+    notice_edge = 0;
+    realign_edge = 0;
+    reg_write(REG_STATUS, ST_SEEN);
+    for (int probe = NOTICE_RESET_EDGE + 1; probe <= NOTICE_RESET_EDGE + NOTICE_PROBES && realign_edge == 0;
+         probe++) begin
+      while (reg_busy) @(posedge reg_clk);
+      reg_busy = 1'b1;
+      @(posedge reg_clk);
+      #(0.5);
+      fork
+        notice_reset();
+        status_at_edge(probe, status);
+      join
+      reg_busy = 1'b0;
+      if (probe == NOTICE_RESET_EDGE + 1 && status[8]) fail($sformatf("STATUS %h at the reset's own edge", status));
+      if (notice_edge == 0 && status[8]) notice_edge = probe - 1;
+      else if (notice_edge != 0 && !status[4]) realign_edge = probe - 1;
+      check_after_core_reset(1'b1);
+    end
+    $display("[%0t] edge k is edge %0d after the start, STATUS[4] clears at %s", $time, notice_edge,
+             edge_name(realign_edge - notice_edge));
+    if (notice_edge == 0 || realign_edge == 0) fail("STATUS never showed the core reset seen and its end");
+  endtask
+
+  task automatic write_config_now(input logic [60:0] cfg);
+    write_config_reg(REG_ORIGIN_X, {16'b0, cfg[15:0]});
+    write_config_reg(REG_ORIGIN_Y, {16'b0, cfg[31:16]});
+    write_config_reg(REG_ORIGIN_Z, {16'b0, cfg[47:32]});
+    write_config_reg(REG_SHIFT, {20'b0, cfg[59:48]});
+    write_config_reg(REG_MODE, {31'b0, cfg[60]});
+  endtask
+
+  task automatic notice_case(input int offset, input int notice_edge);
+    localparam int PER_TILE = NOTICE_STATIC_TILE + 1;
+    logic [60:0] static_cfg = tile_cfg(NOTICE_STATIC_TILE) | 61'(1) << 60;
+    logic [60:0] per_tile_cfg = tile_cfg(PER_TILE);
+    int sample_edge = notice_edge + offset;
+    int ack_edge = 0;
+    logic [31:0] status;
+    string outcome;
+
+    // S, taken by one tile
+    restart_case(NOTICE_STATIC_TILE);
+    src_stop = tile_first_beat[PER_TILE];
+    commit_config(static_cfg, "S");
+    wait_output_done();
+    poll_status(ST_CROSSING | ST_LEVEL | ST_SNAPSHOT, ST_SNAPSHOT, "S taken by its tile", status);
+
+    // P in the registers, not yet committed
+    write_config_now(per_tile_cfg);
+
+    // core reset and COMMIT write from one reg_clk edge
+    while (reg_busy) @(posedge reg_clk);
+    reg_busy = 1'b1;
+    @(posedge reg_clk);
+    #(0.5);
+    fork
+      notice_reset();
+      begin
+        repeat (sample_edge - 1) @(posedge reg_clk);
+        #(REG_HOLD_NS);
+        reg_req = 1'b1;
+        reg_we = 1'b1;
+        reg_addr = REG_COMMIT;
+        reg_wdata = 32'h1;
+        ack_edge = sample_edge - 1;
+        do begin
+          @(posedge reg_clk);
+          #(0.5);
+          ack_edge++;
+        end while (reg_ack !== 1'b1 && ack_edge < NOTICE_EDGE_LIMIT);
+        progress_cycle = cycle;
+        commits++;
+        #(REG_HOLD_NS - 0.5);
+        reg_req = 1'b0;
+        do @(posedge reg_clk); while (reg_ack !== 1'b0);
+      end
+    join
+    reg_busy = 1'b0;
+    if (ack_edge >= NOTICE_EDGE_LIMIT) fail($sformatf("offset %0d: COMMIT write never acknowledged", offset));
+    $display("[%0t] offset %0d: write sampled at %s and acknowledged at %s", $time, offset,
+             edge_name(sample_edge - notice_edge), edge_name(ack_edge - notice_edge));
+
+    // The edge of the acknowledge gives the order of the two events. An acknowledge before edge k
+    // means P was committed first and must be lost with the queue, with no resend because it was
+    // per-tile. One after edge k means the reset was seen first, so S is sent again and P follows.
+    poll_status(ST_REALIGN | ST_CROSSING | ST_SNAPSHOT, ST_SNAPSHOT, "the end of the realignment", status);
+    #(500);
+    reg_read(REG_STATUS, status);
+    restart_case(NOTICE_STATIC_TILE);
+    src_stop = tile_first_beat[PER_TILE + 1];
+    if (status[2:0] == 3'd0 && ack_edge <= notice_edge) begin
+      outcome = "P dropped, no resend";
+
+      // No configuration may be in force. The input register takes two beats before it waits.
+      #(NOTICE_HELD_NS);
+      if (src_next > tile_first_beat[NOTICE_STATIC_TILE] + 2)
+        fail($sformatf("offset %0d: %0d beats of tile %0d accepted with no configuration after P was dropped",
+                       offset, src_next - tile_first_beat[NOTICE_STATIC_TILE], NOTICE_STATIC_TILE));
+      reg_check(REG_TILES, 0);
+      commit_config(static_cfg, "S again");
+      commit_config(per_tile_cfg, "P again");
+    end else if (status[2:0] == 3'd2 && ack_edge >= notice_edge) begin
+      outcome = "S sent again, then P";
+    end else begin
+      outcome = "fits neither order";
+      fail($sformatf("offset %0d: queue level %0d after the realignment, write acknowledged at %s, want %s",
+                     offset, status[2:0], edge_name(ack_edge - notice_edge),
+                     ack_edge < notice_edge ? "0" : ack_edge > notice_edge ? "2" : "0 or 2"));
+    end
+    $display("[%0t] offset %0d: queue level %0d, %s", $time, offset, status[2:0], outcome);
+
+    // S applies to the first tile and P to the second
+    wait_output_done();
+  endtask
+
+  task automatic run_commit_at_notice();
+    int notice_edge;
+    int realign_edge;
+    int notice_edge_after;
+    int realign_edge_after;
+    load_case("random");
+    start_streams(1, 0, 0);
+    find_notice_edge(notice_edge, realign_edge);
+
+    // from before the reset to past the realignment
+    for (int offset = NOTICE_FIRST_OFFSET; offset <= NOTICE_LAST_OFFSET; offset++)
+      notice_case(offset, notice_edge);
+    if (NOTICE_LAST_OFFSET <= realign_edge - notice_edge)
+      fail($sformatf("the sweep ends at %s, before STATUS[4] clears at %s", edge_name(NOTICE_LAST_OFFSET),
+                     edge_name(realign_edge - notice_edge)));
+
+    // edge k must not have moved during the sweep
+    find_notice_edge(notice_edge_after, realign_edge_after);
+    if (notice_edge_after != notice_edge || realign_edge_after != realign_edge)
+      fail($sformatf("edge k moved from %0d to %0d during the sweep", notice_edge, notice_edge_after));
+    check_counters();
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
+  // Register reset skew
+
+  // The skew itself is added by the wrapper kopje_vxp_skew_tb, which counts each register reset
+  // it watched here. Without it this run fails.
+  bit reset_skew = 1'b0;
+  int skew_watched = 0;
+  int skew_applied = 0;
+
+  // reg_rst_n falls 0.3 ns before a reg_clk edge
+  task automatic reg_reset_before_edge();
+    while (reg_busy) @(posedge reg_clk);
+    reg_busy = 1'b1;
+    @(posedge reg_clk);
+    #(REG_PERIOD_NS - 0.3);
+    reg_reset_pulse(45.0);
+    reg_busy = 1'b0;
+  endtask
+
+  task automatic check_queue_level(input int level, input string when);
+    logic [31:0] status;
+    poll_status(ST_SNAPSHOT | ST_CROSSING | ST_REALIGN, ST_SNAPSHOT, "a snapshot with nothing crossing", status);
+    #(500);
+    reg_read(REG_STATUS, status);
+    $display("[%0t] queue level %0d %s", $time, status[2:0], when);
+    if (status[2:0] != 3'(level)) fail($sformatf("queue level %0d %s, want %0d", status[2:0], when, level));
+  endtask
+
+  task automatic run_reg_reset_skew();
+    load_case("random");
+    reset_skew = 1'b1;
+    start_streams(1, 1, tile_first_beat[1]);
+
+    // one commit crossed since the realignment, taken by its tile
+    commit_through(0);
+    wait_output_done();
+    check_queue_level(0, "before the register reset");
+    reg_reset_before_edge();
+    if (skew_watched == 0) fail("no register reset watched, run with kopje_vxp_skew_tb as the top");
+    check_reset_registers();
+    check_queue_level(0, "after the register reset");
+
+    // P1 and P2, each with its own tile
+    commit_through(1);
+    check_queue_level(1, "after P1");
+    src_stop = tile_first_beat[2];
+    wait_output_done();
+    commit_through(2);
+    src_stop = tile_first_beat[3];
+    wait_output_done();
+
+    // again with an entry waiting, after an odd number of commits since the last reset
+    commit_through(3);
+    check_queue_level(1, "before the second register reset");
+    reg_reset_before_edge();
+    check_reset_registers();
+    check_queue_level(1, "after the second register reset");
+
+    // the rest of the case
+    src_stop = MAX_BEATS;
+    commit_through(num_tiles - 1);
+    wait_output_done();
+    $display("[%0t] %0d register resets watched, %0d with skew", $time, skew_watched, skew_applied);
+    if (skew_watched != 2) fail($sformatf("%0d register resets watched, want 2", skew_watched));
+    check_counters();
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
   // Main
 
   initial begin
@@ -1352,6 +1607,8 @@
       "reg_reset":   run_reg_reset();
       "short_reset": run_short_reset();
       "reset_edge":  run_reset_edge();
+      "commit_at_notice": run_commit_at_notice();
+      "reg_reset_skew": run_reg_reset_skew();
       default:       fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();
--- /dev/null
+++ b/tb/kopje_vxp_skew_tb.sv
@@ -0,0 +1,55 @@
+// Register reset skew wrapper
+
+`timescale 1ns/1ps
+
+module kopje_vxp_skew_tb;
+
+  // The constraints bound every path from the reset pins to one clk period, so an edge can split
+  // the arrivals of one reset assertion only within that window.
+  localparam real SKEW_WINDOW_NS = 1.0;
+  localparam real FORCE_NS       = 1.0;
+
+  logic notice;
+  logic notice_busy;
+  logic notice_ack;
+
+  kopje_vxp_tb bench ();
+
+  // A register reset that asserts between reg_clk edges reaches each register of the register side
+  // through its own path, so in a layout an edge can fall between its arrival at commit_req and at
+  // the notice registers. Hold the notice registers through that edge at their values without
+  // reset, so that they take the reset one edge after commit_req. A reset that a register launches
+  // at an edge is timed to every register before the next edge and gets no skew.
+  always @(posedge bench.dut.u_cdc.reg_rst) begin
+    if (bench.reset_skew) begin
+      realtime asserted;
+      asserted = $realtime;
+      bench.skew_watched = bench.skew_watched + 1;
+
+      // next values without reset
+      notice = bench.dut.u_cdc.reg_notice & ~bench.dut.u_cdc.reg_notice_acked;
+      notice_busy = bench.dut.u_cdc.reg_notice_busy
+                    & (bench.dut.u_cdc.reg_notice | bench.dut.u_cdc.reg_notice_acked);
+      notice_ack = bench.dut.u_cdc.core_notice_sync;
+
+      @(posedge bench.reg_clk);
+      if ($realtime - asserted < SKEW_WINDOW_NS) begin
+        force bench.dut.u_cdc.reg_notice = notice;
+        force bench.dut.u_cdc.reg_notice_busy = notice_busy;
+        force bench.dut.u_cdc.core_notice_ack = notice_ack;
+        bench.skew_applied = bench.skew_applied + 1;
+        $display("[%0t] register side reset %0.1f ns before this edge, notice registers take it at the next",
+                 $time, $realtime - asserted);
+        #(FORCE_NS);
+        release bench.dut.u_cdc.reg_notice;
+        release bench.dut.u_cdc.reg_notice_busy;
+        release bench.dut.u_cdc.core_notice_ack;
+      end else if ($realtime - asserted > bench.REG_PERIOD_NS - 0.01) begin
+        $display("[%0t] register side reset launched at a reg_clk edge, no skew", $time);
+      end else begin
+        $display("[%0t] register side reset %0.1f ns before this edge, no skew", $time, $realtime - asserted);
+      end
+    end
+  end
+
+endmodule
