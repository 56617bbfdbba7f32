// Kopje-VXP voxel packer

module kopje_vxp (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  // point stream
  input  logic         pt_tvalid,
  output logic         pt_tready,
  input  logic [63:0]  pt_tdata,
  input  logic         pt_tlast,

  // voxel stream
  output logic         vx_tvalid,
  input  logic         vx_tready,
  output logic [255:0] vx_tdata,
  output logic [3:0]   vx_tuser,
  output logic         vx_tlast,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import vxp_pkg::*;

  // resets
  logic                    core_sync_rst_n;
  logic                    reg_sync_rst_n;
  logic [3:0]              core_release;
  logic                    rst_in_reg;
  logic                    rst_seq;
  logic                    rst_merge;
  logic                    rst_count;
  logic                    rst_cdc;
  logic                    rst_dist;
  logic                    reg_rst;
  logic                    keysort_rst_n;
  logic [3:0]              bank_rst_n;

  // point path and configuration
  logic                    pt_tready_reg;
  logic                    in_valid;
  logic [IN_W-1:0]         in_data;
  logic                    in_last;
  logic                    in_ready;
  logic                    intake_enable;
  logic                    tile_start;
  logic                    cfg_avail;
  logic                    cfg_valid;
  logic [ORIGIN_W-1:0]     cfg_origin;
  logic [SHIFTS_W-1:0]     cfg_shift;
  logic                    push;
  logic [CFG_W-1:0]        push_config;
  logic [2:0]              queue_level;
  logic                    queue_full;
  logic                    banks_cleared;
  logic                    core_ready;

  // distribution
  logic [3:0]              dist_valid;
  logic [DIST_W-1:0]       dist_data;
  logic [3:0]              dist_ready;
  logic [3:0]              dist_valid_q;
  logic [DIST_W-1:0]       dist_data_q;
  logic [3:0]              dist_ready_q;
  logic                    dist_clk;

  // banks
  logic [3:0]              drn_valid;
  logic [3:0][DRN_W-1:0]   drn_data;
  logic [3:0][SLOTS-1:0]   drn_mask;
  logic [3:0]              drn_ready;
  logic [3:0]              seq_swap;
  logic [3:0]              seq_ready;
  logic [3:0]              seq_cleared;
  logic [3:0]              cnt_overflow;
  logic                    cnt_drop;

  // voxel output
  logic                    vx_tvalid_reg;
  logic [DRN_W-1:0]        vx_data;

  // counters and register side
  logic [5:0][31:0]        counts;
  logic                    reg_ack_reg;
  logic [31:0]             reg_rdata_reg;
  logic                    commit_capture;
  logic [CFG_W-1:0]        commit_config;
  logic                    commit_busy;
  logic                    snap_valid;
  logic [2:0]              snap_level;
  logic [5:0][31:0]        snap_counts;
  logic                    core_reset_active;
  logic                    core_reset_seen;

  // synchronize both resets
  vxp_rst_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_sync_rst_n)
  );

  vxp_rst_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (reg_sync_rst_n)
  );

  // register the reset once more for each partition
  always_ff @(posedge clk) begin
    keysort_rst_n <= core_sync_rst_n;
    bank_rst_n <= {4{core_sync_rst_n}};
  end

  // The top's own logic leaves reset four cycles after the partition reset registers, so a beat
  // or credit that a partition sent before its own reset took effect is discarded.
  always_ff @(posedge clk) begin
    if (!core_sync_rst_n) begin
      core_release <= 4'd0;
    end else begin
      core_release <= {core_release[2:0], 1'b1};
    end
  end

  // fan the core reset out to the top's units
  always_ff @(posedge clk) begin
    rst_in_reg <= ~core_release[3];
    rst_seq <= ~core_release[3];
    rst_merge <= ~core_release[3];
    rst_count <= ~core_release[3];
    rst_cdc <= ~core_release[3];
    rst_dist <= ~core_release[3];
  end

  // Reset the register side straight from its synchronizer, so that its acknowledge registers are
  // cleared at the first reg_clk edge and the core never ends its notice on a stale acknowledge.
  assign reg_rst = ~reg_sync_rst_n;

  // Block stream transfers from the edge a core reset asserts until the top's units have been
  // reset. A pulse shorter than a cycle releases the synchronizer two edges later, before the
  // units' own resets have taken effect, so the release register holds the ports off too.
  assign pt_tready = pt_tready_reg & core_sync_rst_n & core_release[3];
  assign vx_tvalid = vx_tvalid_reg & core_sync_rst_n & core_release[3];

  // block register transfers at the edge a register reset asserts
  assign reg_ack = reg_ack_reg & reg_sync_rst_n;
  assign reg_rdata = reg_rdata_reg & {32{reg_sync_rst_n}};

  // point input
  assign intake_enable = core_ready & banks_cleared;

  vxp_in_reg u_in_reg (
    .clk           (clk),
    .rst           (rst_in_reg),
    .scan_en       (scan_en),
    .pt_taken      (pt_tvalid & pt_tready),
    .pt_data       (pt_tdata[IN_W-1:0]),
    .pt_last       (pt_tlast),
    .pt_ready      (pt_tready_reg),
    .intake_enable (intake_enable),
    .cfg_avail     (cfg_avail),
    .start         (tile_start),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_last       (in_last),
    .in_ready      (in_ready)
  );

  vxp_seq u_seq (
    .clk           (clk),
    .rst           (rst_seq),
    .scan_en       (scan_en),
    .push          (push),
    .push_config   (push_config),
    .level         (queue_level),
    .full          (queue_full),
    .start         (tile_start),
    .cfg_avail     (cfg_avail),
    .cfg_valid     (cfg_valid),
    .cfg_origin    (cfg_origin),
    .cfg_shift     (cfg_shift),
    .seq_swap      (seq_swap),
    .seq_ready     (seq_ready),
    .seq_cleared   (seq_cleared),
    .banks_cleared (banks_cleared)
  );

  // key-and-sort partition
  vxp_keysort u_keysort (
    .clk        (clk),
    .rst_n      (keysort_rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_last    (in_last),
    .in_ready   (in_ready),
    .cfg_valid  (cfg_valid),
    .cfg_origin (cfg_origin),
    .cfg_shift  (cfg_shift),
    .dist_valid (dist_valid),
    .dist_data  (dist_data),
    .dist_ready (dist_ready_q),
    .cnt_drop   (cnt_drop),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  // distribution bus and credits, registered once in the top
  always_ff @(posedge clk) begin
    if (rst_dist) begin
      dist_valid_q <= 4'd0;
      dist_ready_q <= 4'd0;
    end else begin
      dist_valid_q <= dist_valid;
      dist_ready_q <= dist_ready;
    end
  end

  vxp_clock_gate u_dist_cg (
    .clk         (clk),
    .enable      (|dist_valid),
    .test_enable (scan_en),
    .gated_clk   (dist_clk)
  );

  always_ff @(posedge dist_clk) begin
    dist_data_q <= dist_data;
  end

  // bank partitions
  vxp_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_rst_n[0]),
    .dist_valid   (dist_valid_q[0]),
    .dist_data    (dist_data_q),
    .dist_ready   (dist_ready[0]),
    .drn_valid    (drn_valid[0]),
    .drn_data     (drn_data[0]),
    .drn_mask     (drn_mask[0]),
    .drn_ready    (drn_ready[0]),
    .seq_swap     (seq_swap[0]),
    .seq_ready    (seq_ready[0]),
    .seq_cleared  (seq_cleared[0]),
    .cnt_overflow (cnt_overflow[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  vxp_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_rst_n[1]),
    .dist_valid   (dist_valid_q[1]),
    .dist_data    (dist_data_q),
    .dist_ready   (dist_ready[1]),
    .drn_valid    (drn_valid[1]),
    .drn_data     (drn_data[1]),
    .drn_mask     (drn_mask[1]),
    .drn_ready    (drn_ready[1]),
    .seq_swap     (seq_swap[1]),
    .seq_ready    (seq_ready[1]),
    .seq_cleared  (seq_cleared[1]),
    .cnt_overflow (cnt_overflow[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  vxp_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_rst_n[2]),
    .dist_valid   (dist_valid_q[2]),
    .dist_data    (dist_data_q),
    .dist_ready   (dist_ready[2]),
    .drn_valid    (drn_valid[2]),
    .drn_data     (drn_data[2]),
    .drn_mask     (drn_mask[2]),
    .drn_ready    (drn_ready[2]),
    .seq_swap     (seq_swap[2]),
    .seq_ready    (seq_ready[2]),
    .seq_cleared  (seq_cleared[2]),
    .cnt_overflow (cnt_overflow[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  vxp_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_rst_n[3]),
    .dist_valid   (dist_valid_q[3]),
    .dist_data    (dist_data_q),
    .dist_ready   (dist_ready[3]),
    .drn_valid    (drn_valid[3]),
    .drn_data     (drn_data[3]),
    .drn_mask     (drn_mask[3]),
    .drn_ready    (drn_ready[3]),
    .seq_swap     (seq_swap[3]),
    .seq_ready    (seq_ready[3]),
    .seq_cleared  (seq_cleared[3]),
    .cnt_overflow (cnt_overflow[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  // merge and voxel output
  vxp_merge u_merge (
    .clk       (clk),
    .rst       (rst_merge),
    .scan_en   (scan_en),
    .drn_valid (drn_valid),
    .drn_data  (drn_data),
    .drn_mask  (drn_mask),
    .drn_ready (drn_ready),
    .vx_taken  (vx_tvalid & vx_tready),
    .vx_valid  (vx_tvalid_reg),
    .vx_data   (vx_data),
    .vx_mask   (vx_tuser),
    .vx_last   (vx_tlast)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign vx_tdata[slot*SLOT_PAD_W +: SLOT_PAD_W] = SLOT_PAD_W'(vx_data[slot*SLOT_W +: SLOT_W]);
  end

  // counters
  vxp_count u_count (
    .clk          (clk),
    .rst          (rst_count),
    .scan_en      (scan_en),
    .tile_started (cfg_valid),
    .cnt_drop     (cnt_drop),
    .cnt_overflow (cnt_overflow),
    .counts       (counts)
  );

  // register port and crossings
  vxp_regport u_regport (
    .clk               (reg_clk),
    .rst               (reg_rst),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata[15:0]),
    .ack               (reg_ack_reg),
    .rdata             (reg_rdata_reg),
    .commit_capture    (commit_capture),
    .commit_config     (commit_config),
    .commit_busy       (commit_busy),
    .snap_valid        (snap_valid),
    .snap_level        (snap_level),
    .snap_counts       (snap_counts),
    .core_reset_active (core_reset_active),
    .core_reset_seen   (core_reset_seen)
  );

  vxp_cdc u_cdc (
    .reg_clk           (reg_clk),
    .reg_rst           (reg_rst),
    .clk               (clk),
    .rst               (rst_cdc),
    .scan_en           (scan_en),
    .commit_capture    (commit_capture),
    .commit_config     (commit_config),
    .commit_busy       (commit_busy),
    .snap_valid        (snap_valid),
    .snap_level        (snap_level),
    .snap_counts       (snap_counts),
    .core_reset_active (core_reset_active),
    .core_reset_seen   (core_reset_seen),
    .push              (push),
    .push_config       (push_config),
    .queue_full        (queue_full),
    .queue_level       (queue_level),
    .counts            (counts),
    .core_ready        (core_ready)
  );

  // tie off the top's own chains, which the layout stitches
  assign scan_out[15:12] = 4'd0;

endmodule
