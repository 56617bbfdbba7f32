// Clock-domain crossings

module vxp_cdc
  import vxp_pkg::*;
(
  input  logic             reg_clk,
  input  logic             reg_rst,
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // register side
  input  logic             commit_capture,
  input  logic [CFG_W-1:0] commit_config,
  output logic             commit_busy,
  output logic             snap_valid,
  output logic [2:0]       snap_level,
  output logic [5:0][31:0] snap_counts,
  output logic             core_reset_active,
  output logic             core_reset_seen,

  // core side
  output logic             push,
  output logic [CFG_W-1:0] push_config,
  input  logic             queue_full,
  input  logic [2:0]       queue_level,
  input  logic [5:0][31:0] counts,
  output logic             core_ready
);

  localparam int SNAP_W = 3 + 6 * 32;
  localparam int SNAP_HALF_W = SNAP_W / 2;

  // register side
  logic                    reg_notice;
  logic                    reg_notice_busy;
  logic                    reg_notice_acked;
  logic                    core_notice_sync;
  logic                    core_notice_ack;
  logic                    reg_hold;
  logic                    commit_req;
  logic                    commit_ack_sync;
  logic                    commit_ack_seen;
  logic                    commit_waiting;
  logic                    commit_crossing;
  logic                    commit_static;
  logic                    commit_launch;
  logic                    commit_clk;
  logic [CFG_W-1:0]        commit_payload;
  logic                    snap_req_sync;
  logic                    snap_req_seen;
  logic                    snap_ack;
  logic                    snap_take;
  logic [SNAP_W-1:0]       snap_copy;

  // core side
  logic                    core_notice;
  logic                    core_notice_busy;
  logic                    core_notice_acked;
  logic                    reg_notice_sync;
  logic                    reg_notice_ack;
  logic                    core_hold;
  logic                    commit_req_sync;
  logic                    commit_req_seen;
  logic                    commit_ack;
  logic                    snap_req;
  logic                    snap_ack_sync;
  logic                    snap_ack_seen;
  logic                    snap_launch;
  logic [SNAP_W-1:0]       snap_next;
  logic [SNAP_W-1:0]       snap_source;

  // synchronizers into reg_clk
  vxp_sync u_sync_core_notice (
    .clk      (reg_clk),
    .async_in (core_notice),
    .sync_out (core_notice_sync)
  );

  vxp_sync u_sync_reg_notice_ack (
    .clk      (reg_clk),
    .async_in (reg_notice_ack),
    .sync_out (reg_notice_acked)
  );

  vxp_sync u_sync_commit_ack (
    .clk      (reg_clk),
    .async_in (commit_ack),
    .sync_out (commit_ack_sync)
  );

  vxp_sync u_sync_snap_req (
    .clk      (reg_clk),
    .async_in (snap_req),
    .sync_out (snap_req_sync)
  );

  // synchronizers into clk
  vxp_sync u_sync_reg_notice (
    .clk      (clk),
    .async_in (reg_notice),
    .sync_out (reg_notice_sync)
  );

  vxp_sync u_sync_core_notice_ack (
    .clk      (clk),
    .async_in (core_notice_ack),
    .sync_out (core_notice_acked)
  );

  vxp_sync u_sync_commit_req (
    .clk      (clk),
    .async_in (commit_req),
    .sync_out (commit_req_sync)
  );

  vxp_sync u_sync_snap_ack (
    .clk      (clk),
    .async_in (snap_ack),
    .sync_out (snap_ack_sync)
  );

  // Both sides compare the toggles one cycle after their synchronizer and include the raw
  // synchronized notice in the hold. A reset changes the toggles and raises the notice at the same
  // edge, so a toggle that resolves one cycle before the notice is still ignored.
  assign reg_hold = reg_notice_busy | core_notice_ack | core_notice_sync;
  assign core_hold = core_notice_busy | reg_notice_ack | reg_notice_sync;

  // register side notices
  assign core_reset_seen = core_notice_sync & ~core_notice_ack;
  assign core_reset_active = core_notice_ack;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_notice <= 1'b1;
      reg_notice_busy <= 1'b1;
      core_notice_ack <= 1'b0;
    end else begin
      if (reg_notice & reg_notice_acked) begin
        reg_notice <= 1'b0;
      end
      if (~reg_notice & ~reg_notice_acked) begin
        reg_notice_busy <= 1'b0;
      end
      core_notice_ack <= core_notice_sync;
    end
  end

  // commit source
  assign commit_launch = commit_waiting & ~reg_hold;
  assign commit_busy = commit_waiting | commit_crossing;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      commit_req <= 1'b0;
      commit_ack_seen <= 1'b0;
      commit_waiting <= 1'b0;
      commit_crossing <= 1'b0;
      commit_static <= 1'b0;
    end else begin
      commit_ack_seen <= commit_ack_sync;

      if (reg_hold) begin
        commit_req <= 1'b0;
      end else if (commit_launch) begin
        commit_req <= ~commit_req;
      end

      // a core reset drops the commit in flight and resends a static one
      if (commit_capture) begin
        commit_waiting <= 1'b1;
      end else if (core_reset_seen) begin
        commit_waiting <= commit_static;
      end else if (commit_launch) begin
        commit_waiting <= 1'b0;
      end

      if (core_reset_seen) begin
        commit_crossing <= 1'b0;
      end else if (commit_launch) begin
        commit_crossing <= 1'b1;
      end else if (~reg_hold & (commit_ack_seen == commit_req)) begin
        commit_crossing <= 1'b0;
      end

      if (commit_capture) begin
        commit_static <= commit_config[CFG_W-1];
      end
    end
  end

  vxp_clock_gate u_commit_cg (
    .clk         (reg_clk),
    .enable      (commit_capture),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_payload <= commit_config;
  end

  // snapshot destination
  assign snap_take = ~reg_hold & (snap_req_seen != snap_ack);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      snap_req_seen <= 1'b0;
      snap_ack <= 1'b0;
      snap_valid <= 1'b0;
    end else begin
      snap_req_seen <= snap_req_sync;

      if (reg_hold) begin
        snap_ack <= 1'b0;
      end else if (snap_take) begin
        snap_ack <= ~snap_ack;
      end

      if (core_reset_seen) begin
        snap_valid <= 1'b0;
      end else if (snap_take) begin
        snap_valid <= 1'b1;
      end
    end
  end

  // core side notices
  assign core_ready = ~core_notice_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_notice <= 1'b1;
      core_notice_busy <= 1'b1;
      reg_notice_ack <= 1'b0;
    end else begin
      if (core_notice & core_notice_acked) begin
        core_notice <= 1'b0;
      end
      if (~core_notice & ~core_notice_acked) begin
        core_notice_busy <= 1'b0;
      end
      reg_notice_ack <= reg_notice_sync;
    end
  end

  // push commits while the queue has room
  assign push = ~core_hold & (commit_req_seen != commit_ack) & ~queue_full;
  assign push_config = commit_payload;

  // send snapshots back to back
  assign snap_launch = ~core_hold & (snap_ack_seen == snap_req);

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_req_seen <= 1'b0;
      commit_ack <= 1'b0;
      snap_ack_seen <= 1'b0;
      snap_req <= 1'b0;
    end else begin
      commit_req_seen <= commit_req_sync;
      snap_ack_seen <= snap_ack_sync;

      if (core_hold) begin
        commit_ack <= 1'b0;
      end else if (push) begin
        commit_ack <= ~commit_ack;
      end

      if (core_hold) begin
        snap_req <= 1'b0;
      end else if (snap_launch) begin
        snap_req <= ~snap_req;
      end
    end
  end

  // snapshot registers on both sides
  assign snap_next = {queue_level, counts};

  for (genvar half = 0; half < 2; half++) begin : g_snap
    localparam int LSB = half * SNAP_HALF_W;
    localparam int WIDTH = half == 0 ? SNAP_HALF_W : SNAP_W - SNAP_HALF_W;

    logic             source_clk;
    logic             copy_clk;
    logic [WIDTH-1:0] source_part;
    logic [WIDTH-1:0] copy_part;

    vxp_clock_gate u_source_cg (
      .clk         (clk),
      .enable      (snap_launch),
      .test_enable (scan_en),
      .gated_clk   (source_clk)
    );

    always_ff @(posedge source_clk) begin
      source_part <= snap_next[LSB +: WIDTH];
    end

    vxp_clock_gate u_copy_cg (
      .clk         (reg_clk),
      .enable      (snap_take),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_part <= snap_source[LSB +: WIDTH];
    end

    assign snap_source[LSB +: WIDTH] = source_part;
    assign snap_copy[LSB +: WIDTH] = copy_part;
  end

  assign snap_counts = snap_copy[6*32-1:0];
  assign snap_level = snap_copy[SNAP_W-1 -: 3];

endmodule
