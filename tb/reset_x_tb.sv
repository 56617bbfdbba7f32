// Reset from an unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS     = 0.9804;
  localparam real REG_PERIOD_NS     = 20.0;
  localparam real REG_PHASE_NS      = 7.3;
  localparam real RESET_NS          = 100.3;
  localparam int  SYNC_STAGES       = 2;
  localparam int  CHECK_CYCLES      = 1500;
  localparam int  REPORT_CYCLES     = 500;
  localparam int  ERROR_LIMIT       = 10;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         pt_tready;
  logic         vx_tvalid;
  logic [255:0] vx_tdata;
  logic [3:0]   vx_tuser;
  logic         vx_tlast;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  // Hold every input idle apart from the clocks and resets
  kopje_vxp dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .pt_tvalid (1'b0),
    .pt_tready (pt_tready),
    .pt_tdata  (64'd0),
    .pt_tlast  (1'b0),
    .vx_tvalid (vx_tvalid),
    .vx_tready (1'b1),
    .vx_tdata  (vx_tdata),
    .vx_tuser  (vx_tuser),
    .vx_tlast  (vx_tlast),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (6'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // Release both resets between clock edges
  initial begin
    $display("[%0t] resets asserted, every register unknown", $realtime);
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("[%0t] resets released", $realtime);
  end

  int core_edges = 0;
  int reg_edges = 0;
  int failures = 0;
  int unknown[string];
  int ready_cycle = -1;
  bit done = 0;

  function automatic void report_unknown(string clock_name, int edge_count, string signal, logic value);
    failures++;
    unknown[signal]++;
    if (failures <= ERROR_LIMIT) begin
      $display("[%0t] %s edge %0d after release: %s is %b", $realtime, clock_name, edge_count, signal, value);
    end
  endfunction

  // Check the core outputs at each clk edge
  // The checks start at the third edge after the release, because the synchronizer's second
  // stage rises on the second.
  always @(posedge clk) begin
    if (rst_n && !done) begin
      core_edges++;
      if (core_edges > SYNC_STAGES) begin
        if ($isunknown(pt_tready)) report_unknown("clk", core_edges, "pt_tready", pt_tready);
        if ($isunknown(vx_tvalid)) report_unknown("clk", core_edges, "vx_tvalid", vx_tvalid);
        if ($isunknown(vx_tlast))  report_unknown("clk", core_edges, "vx_tlast", vx_tlast);
        if (pt_tready === 1'b1 && ready_cycle < 0) begin
          ready_cycle = core_edges;
          $display("[%0t] pt_tready rose %0d cycles after release", $realtime, core_edges);
        end
      end
      if (core_edges == SYNC_STAGES + 1) begin
        $display("[%0t] core synchronizer released, checking pt_tready, vx_tvalid and vx_tlast", $realtime);
      end else if (core_edges % REPORT_CYCLES == 0) begin
        $display("[%0t] %0d clk edges checked, %0d unknown samples", $realtime, core_edges - SYNC_STAGES, failures);
      end
    end
  end

  // Check reg_ack at each reg_clk edge
  always @(posedge reg_clk) begin
    if (reg_rst_n && !done) begin
      reg_edges++;
      if (reg_edges > SYNC_STAGES) begin
        if ($isunknown(reg_ack)) report_unknown("reg_clk", reg_edges, "reg_ack", reg_ack);
      end
      if (reg_edges == SYNC_STAGES + 1) begin
        $display("[%0t] register synchronizer released, checking reg_ack", $realtime);
      end
    end
  end

  // Judge the run
  initial begin
    wait (core_edges == CHECK_CYCLES + SYNC_STAGES);
    done = 1;
    if (ready_cycle < 0) begin
      $display("[%0t] pt_tready never rose, so the core did not leave reset", $realtime);
      failures++;
    end
    if (failures == 0) begin
      $display("RESET X PASS: %0d clk and %0d reg_clk edges checked, every control output known",
               core_edges - SYNC_STAGES, reg_edges - SYNC_STAGES);
    end else begin
      foreach (unknown[signal]) begin
        $display("[%0t] %s unknown at %0d edges", $realtime, signal, unknown[signal]);
      end
      $display("RESET X FAIL: %0d unknown or missing control outputs", failures);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
