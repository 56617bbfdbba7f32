// Kopje-VXP top-level testbench

`timescale 1ns/1ps

module kopje_vxp_tb;

  // register addresses
  localparam logic [5:0] REG_ID        = 6'h00;
  localparam logic [5:0] REG_ORIGIN_X  = 6'h01;
  localparam logic [5:0] REG_ORIGIN_Y  = 6'h02;
  localparam logic [5:0] REG_ORIGIN_Z  = 6'h03;
  localparam logic [5:0] REG_SHIFT     = 6'h04;
  localparam logic [5:0] REG_MODE      = 6'h05;
  localparam logic [5:0] REG_COMMIT    = 6'h06;
  localparam logic [5:0] REG_STATUS    = 6'h07;
  localparam logic [5:0] REG_TILES     = 6'h08;
  localparam logic [5:0] REG_DROPS     = 6'h09;
  localparam logic [5:0] REG_OVERFLOW0 = 6'h0A;

  localparam logic [31:0] ID_VALUE = 32'h5658_5001;

  // status fields
  localparam logic [31:0] ST_LEVEL    = 32'h007;
  localparam logic [31:0] ST_CROSSING = 32'h008;
  localparam logic [31:0] ST_REALIGN  = 32'h010;
  localparam logic [31:0] ST_SNAPSHOT = 32'h020;
  localparam logic [31:0] ST_SEEN     = 32'h100;

  // case sizes
  localparam int MAX_TILES  = 16;
  localparam int MAX_BEATS  = 20000;
  localparam int TILE_BEATS = 2048;
  localparam int TILE_PERIOD_LIMIT = 2068;
  localparam int MAX_VOXELS = MAX_TILES * TILE_BEATS;

  // timing
  localparam real REG_PERIOD_NS   = 20.0;
  localparam real REG_PHASE_NS    = 7.3;
  localparam real REG_HOLD_NS     = 1.0;
  localparam real REG_HELD_NS     = 400.0;
  localparam int  READY_EDGES     = 263;
  localparam int  WATCHDOG_CYCLES = 40000;
  localparam real RUN_LIMIT_NS    = 400000.0;
  localparam int  ERROR_LIMIT     = 10;

  // pins
  real         period_ns = 0.9804;
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        pt_tvalid = 1'b0;
  logic        pt_tready;
  logic [63:0] pt_tdata = '0;
  logic        pt_tlast = 1'b0;
  logic        vx_tvalid;
  logic        vx_tready = 1'b0;
  logic [255:0] vx_tdata;
  logic [3:0]  vx_tuser;
  logic        vx_tlast;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kopje_vxp dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .pt_tvalid (pt_tvalid),
    .pt_tready (pt_tready),
    .pt_tdata  (pt_tdata),
    .pt_tlast  (pt_tlast),
    .vx_tvalid (vx_tvalid),
    .vx_tready (vx_tready),
    .vx_tdata  (vx_tdata),
    .vx_tuser  (vx_tuser),
    .vx_tlast  (vx_tlast),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // run state
  string test_name = "";
  int    errors = 0;
  bit    armed = 1'b0;
  longint progress_cycle = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("[%0t] %s done at cycle %0d", $time, test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("[%0t] %s: %0d errors", $time, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Print BENCH FAIL before $error, because Verilator stops at the first $error.
  task automatic fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    if (errors == 1) $display("BENCH FAIL");
    $error("%s", message);
    if (errors >= ERROR_LIMIT) finish_run();
  endtask

  // watchdogs
  always @(posedge clk) begin
    if (armed && cycle - progress_cycle > longint'(WATCHDOG_CYCLES)) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
  end

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: run still going after %0.0f ns", RUN_LIMIT_NS));
    finish_run();
  end

  // ---------------------------------------------------------------------------------------------
  // Case files

  logic [79:0]  tile_line  [0:MAX_TILES];
  logic [67:0]  point_line [0:MAX_BEATS];
  logic [255:0] voxel_line [0:MAX_VOXELS];
  logic [159:0] count_line [0:MAX_TILES];

  int num_tiles = 0;
  int num_beats = 0;
  int num_voxels = 0;
  int tile_first_beat  [0:MAX_TILES];
  int tile_first_voxel [0:MAX_TILES];
  int beat_tile        [0:MAX_BEATS];

  function automatic logic [60:0] tile_cfg(int t);
    return tile_line[t][60:0];
  endfunction

  task automatic load_case(input string name);
    string dir = {"tests/cases/", name, "/"};
    int total = 0;
    int voxel = 0;

    // fill first, so that a short file cannot leave stale lines
    foreach (tile_line[i]) tile_line[i] = '0;
    foreach (point_line[i]) point_line[i] = '0;
    foreach (voxel_line[i]) voxel_line[i] = '0;
    foreach (count_line[i]) count_line[i] = '0;
    $readmemh({dir, "tiles.hex"}, tile_line);
    $readmemh({dir, "points.hex"}, point_line);
    $readmemh({dir, "voxels.hex"}, voxel_line);
    $readmemh({dir, "counts.hex"}, count_line);

    // find the end markers
    num_tiles = 0;
    while (num_tiles <= MAX_TILES && tile_line[num_tiles] !== '1) num_tiles++;
    num_beats = 0;
    while (num_beats <= MAX_BEATS && point_line[num_beats] !== '1) num_beats++;
    num_voxels = 0;
    while (num_voxels <= MAX_VOXELS && voxel_line[num_voxels] !== '1) num_voxels++;
    if (num_tiles == 0 || num_tiles > MAX_TILES || num_beats > MAX_BEATS || num_voxels > MAX_VOXELS
        || count_line[num_tiles] !== '1) begin
      fail($sformatf("case %s: missing file or end marker", name));
      finish_run();
    end

    // tile boundaries
    for (int t = 0; t < num_tiles; t++) begin
      tile_first_beat[t] = total;
      total += int'(tile_line[t][79:64]);
      if (tile_line[t][79:64] == 0 || tile_line[t][63:61] != 0 || count_line[t] === '1)
        fail($sformatf("case %s: bad line %0d in tiles.hex or counts.hex", name, t));
    end
    tile_first_beat[num_tiles] = total;
    if (total != num_beats)
      fail($sformatf("case %s: tiles.hex counts %0d beats, points.hex has %0d", name, total, num_beats));
    for (int t = 0; t < num_tiles; t++) begin
      for (int b = tile_first_beat[t]; b < tile_first_beat[t + 1]; b++) begin
        beat_tile[b] = t;
        if (point_line[b][64] != (b == tile_first_beat[t + 1] - 1) || point_line[b][67:65] != 0)
          fail($sformatf("case %s: tlast of beat %0d does not match tiles.hex", name, b));
      end
    end

    // voxel lines per tile
    for (int t = 0; t < num_tiles; t++) begin
      tile_first_voxel[t] = voxel;
      while (voxel < num_voxels && int'(voxel_line[voxel][255:240]) == t) begin
        if (voxel > tile_first_voxel[t] && voxel_line[voxel][234:224] <= voxel_line[voxel - 1][234:224])
          fail($sformatf("case %s: voxel line %0d out of key order", name, voxel));
        voxel++;
      end
    end
    tile_first_voxel[num_tiles] = voxel;
    if (voxel != num_voxels) fail($sformatf("case %s: voxel line %0d out of tile order", name, voxel));

    $display("[%0t] case %s: %0d tiles, %0d beats, %0d voxels", $time, name, num_tiles, num_beats,
             num_voxels);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets

  int     core_resets = 0;
  longint release_cycle = 0;
  bit     core_ready_seen = 1'b0;
  realtime ready_seen_time = 0;

  // Expected counters over the tiles accepted since the last core reset
  int          tiles_in = 0;
  int          tile_base = 0;
  logic [31:0] expected_drops = '0;
  logic [31:0] expected_overflow [4];

  // Source and sink state that a core reset touches
  int  src_next = 0;
  int  src_stop = 0;
  int  src_tile = 0;
  bit  src_tile_open = 1'b0;
  int  src_gap = 0;
  int  expected_tiles [$];
  int  out_tile = 0;
  int  out_beat = 0;
  int  out_voxel = 0;
  int  tiles_out = 0;

  // Commit state that a core reset touches
  int          next_commit = 0;
  bit          static_in_force = 1'b0;
  logic [60:0] cfg_in_force = '0;
  bit          reuse_pending = 1'b0;

  task automatic clear_expected_counts();
    tiles_in = 0;
    expected_drops = '0;
    foreach (expected_overflow[b]) expected_overflow[b] = '0;
  endtask

  task automatic core_reset_now();
    rst_n = 1'b0;
    core_resets++;
    $display("[%0t] core reset at cycle %0d, beat %0d of %0d, %0d tiles out", $time, cycle, src_next,
             num_beats, tiles_out);

    // lose every tile in flight and the rest of an interrupted tile
    if (src_tile_open) begin
      src_next = tile_first_beat[src_tile + 1];
      src_tile_open = 1'b0;
    end
    expected_tiles.delete();
    out_beat = 0;
    clear_expected_counts();
    tile_base = src_next < num_beats ? beat_tile[src_next] : num_tiles;
    next_commit = tile_base;
    static_in_force = 1'b0;
    reuse_pending = 1'b0;
    src_gap = 0;
  endtask

  // Drop rst_n a fraction of a clock after an edge, so that it never meets one.
  task automatic core_reset_assert();
    @(posedge clk);
    #(0.3);
    core_reset_now();
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    release_cycle = cycle;
    core_ready_seen = 1'b0;
    $display("[%0t] core reset released", $time);
  endtask

  // Send the case again from tile first. The checker expects tiles in the order they are sent, so
  // a tile may come more than once.
  task automatic restart_case(input int first);
    src_next = tile_first_beat[first];
    tile_base = first - tiles_in;
    next_commit = first;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Point source

  int  src_gap_mode = 0;

  always @(posedge clk) begin
    if (rst_n && pt_tvalid && pt_tready) begin
      int t;
      t = beat_tile[src_next];

      // account the accepted beat
      if (src_next == tile_first_beat[t]) begin
        expected_tiles.push_back(t);
        tiles_in++;
        expected_drops += count_line[t][159:128];
        for (int b = 0; b < 4; b++) expected_overflow[b] += count_line[t][32*b +: 32];
      end
      src_tile = t;
      src_tile_open = !pt_tlast;
      src_next++;
      progress_cycle = cycle;

      // choose the idle time before the next beat
      case (src_gap_mode)
        1: src_gap = ($urandom_range(3, 0) == 0) ? $urandom_range(3, 1) : 0;
        2: src_gap = ($urandom_range(399, 0) == 0) ? $urandom_range(400, 100) :
                     ($urandom_range(7, 0) == 0) ? $urandom_range(4, 1) : 0;
        default: src_gap = 0;
      endcase
    end

    // present the next beat
    if (!rst_n) begin
      pt_tvalid <= 1'b0;
    end else if (!(pt_tvalid && !pt_tready)) begin
      if (src_gap > 0) begin
        src_gap--;
        pt_tvalid <= 1'b0;
      end else if (src_next < src_stop && src_next < num_beats) begin
        pt_tvalid <= 1'b1;
        pt_tdata <= point_line[src_next][63:0];
        pt_tlast <= point_line[src_next][64];
      end else begin
        pt_tvalid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Voxel sink and checker

  int     sink_mode = 0;
  bit     sink_hold = 1'b0;
  int     sink_run = 0;
  bit     sink_state = 1'b1;
  longint first_beat_cycle [$];

  function automatic logic [255:0] slot_data(input logic [255:0] line);
    logic [255:0] data = '0;
    for (int k = 0; k < 4; k++) data[64*k +: 64] = {11'b0, line[53*k +: 53]};
    return data;
  endfunction

  task automatic take_beat();
    logic [255:0] want_data = '0;
    logic [3:0]   want_user = '0;

    // start of a tile
    if (out_beat == 0) begin
      if (expected_tiles.size() == 0) begin
        fail("voxel beat taken with no tile sent");
        return;
      end
      out_tile = expected_tiles.pop_front();
      out_voxel = tile_first_voxel[out_tile];
      first_beat_cycle.push_back(cycle);
    end

    // expected beat from the voxel lines
    if (out_voxel < tile_first_voxel[out_tile + 1] && int'(voxel_line[out_voxel][234:224]) == out_beat) begin
      want_data = slot_data(voxel_line[out_voxel]);
      want_user = voxel_line[out_voxel][219:216];
      out_voxel++;
    end
    if (vx_tdata !== want_data || vx_tuser !== want_user || vx_tlast !== (out_beat == TILE_BEATS - 1))
      fail($sformatf("tile %0d beat %0d: got user %b last %b data %h, want user %b last %b data %h",
                     out_tile, out_beat, vx_tuser, vx_tlast, vx_tdata, want_user,
                     out_beat == TILE_BEATS - 1, want_data));

    out_beat++;
    if (out_beat == TILE_BEATS) begin
      out_beat = 0;
      tiles_out++;
      $display("[%0t] tile %0d out, cycle %0d", $time, out_tile, cycle);
    end
  endtask

  always @(posedge clk) begin
    if (armed && rst_n && vx_tvalid === 1'b1 && out_beat == 0 && expected_tiles.size() == 0)
      fail("vx_tvalid high with no tile sent");
    if (rst_n && vx_tvalid && vx_tready) begin
      take_beat();
      progress_cycle = cycle;
    end

    // next ready: held high, random, or long stalls
    case (sink_mode)
      1: sink_state = $urandom_range(3, 0) != 0;
      2: begin
        if (sink_run == 0) begin
          sink_state = !sink_state;
          sink_run = sink_state ? $urandom_range(400, 20) : $urandom_range(700, 100);
        end
        sink_run--;
      end
      default: sink_state = 1'b1;
    endcase
    vx_tready <= sink_state && !sink_hold && !(sink_mode == 2 && $urandom_range(7, 0) == 0);
  end

  // ---------------------------------------------------------------------------------------------
  // Stream and reset checks

  bit           pt_pending = 1'b0;
  int           pt_pending_resets = 0;
  logic [64:0]  pt_held = '0;
  bit           vx_pending = 1'b0;
  int           vx_pending_resets = 0;
  logic [260:0] vx_held = '0;

  always @(posedge clk) begin
    if (armed) begin
      // no transfer while the core reset is asserted
      if (!rst_n && (pt_tready !== 1'b0 || vx_tvalid !== 1'b0))
        fail($sformatf("pt_tready %b vx_tvalid %b at a clk edge while rst_n is low", pt_tready, vx_tvalid));

      // The count is the clk edge that raised pt_tready, numbered from the first edge after rst_n
      // rose. A reset synchronizer that releases one edge early gives 262.
      if (rst_n && !core_ready_seen && pt_tready === 1'b1) begin
        core_ready_seen = 1'b1;
        ready_seen_time = $realtime;
        $display("[%0t] pt_tready high from clk edge %0d after the core reset", $time, cycle - release_cycle);
        if (cycle - release_cycle < longint'(READY_EDGES))
          fail($sformatf("pt_tready high from clk edge %0d after the core reset, want %0d or later",
                         cycle - release_cycle, READY_EDGES));
      end

      // beats held while stalled
      if (rst_n && pt_pending && pt_pending_resets == core_resets
          && (pt_tvalid !== 1'b1 || {pt_tlast, pt_tdata} !== pt_held))
        fail("point beat changed while not accepted");
      if (rst_n && vx_pending && vx_pending_resets == core_resets
          && (vx_tvalid !== 1'b1 || {vx_tlast, vx_tuser, vx_tdata} !== vx_held))
        fail($sformatf("tile %0d beat %0d changed or withdrawn while not taken", out_tile, out_beat));
      if (rst_n && ($isunknown(vx_tvalid) || (vx_tvalid && $isunknown({vx_tlast, vx_tuser, vx_tdata}))))
        fail("vx_tvalid or a valid beat is unknown");
      if (rst_n && $isunknown(pt_tready)) fail("pt_tready is unknown");
    end
    pt_pending = rst_n && pt_tvalid && !pt_tready;
    pt_pending_resets = core_resets;
    pt_held = {pt_tlast, pt_tdata};
    vx_pending = rst_n && vx_tvalid === 1'b1 && !vx_tready;
    vx_pending_resets = core_resets;
    vx_held = {vx_tlast, vx_tuser, vx_tdata};
  end

  // Both outputs fall as soon as rst_n falls, not at the next edge.
  always @(negedge rst_n) begin
    #(0.05);
    if (armed && (pt_tready !== 1'b0 || vx_tvalid !== 1'b0))
      fail("pt_tready or vx_tvalid still high after rst_n fell");
  end

  always @(negedge reg_rst_n) begin
    #(0.05);
    if (armed && reg_ack !== 1'b0) fail("reg_ack still high after reg_rst_n fell");
  end

  // ---------------------------------------------------------------------------------------------
  // Register host

  bit reg_busy = 1'b0;
  int commits = 0;

  // Four-phase order, checked on the sampled pins
  bit req_seen = 1'b0;
  bit ack_seen = 1'b0;

  always @(posedge reg_clk) begin
    if (armed && !reg_rst_n && reg_ack !== 1'b0) fail("reg_ack high at a reg_clk edge while reg_rst_n is low");
    if (armed && reg_rst_n) begin
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if (reg_ack && !ack_seen && !req_seen) fail("reg_ack rose without a request");
      if (!reg_ack && ack_seen && req_seen) fail("reg_ack fell while reg_req was high");
      if (reg_ack && ack_seen && !req_seen) fail("reg_ack not dropped in the cycle after reg_req fell");
      if (!reg_ack && reg_rdata !== '0) fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (reg_ack && reg_we && reg_rdata !== '0) fail($sformatf("reg_rdata %h on a write", reg_rdata));
    end
    req_seen = reg_rst_n && reg_req;
    ack_seen = reg_rst_n && reg_ack === 1'b1;
  end

  task automatic reg_access(input logic write, input logic [5:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    while (reg_busy) @(posedge reg_clk);
    reg_busy = 1'b1;

    // request, then wait for the acknowledge
    @(posedge reg_clk);
    #(REG_HOLD_NS);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    do @(posedge reg_clk); while (reg_ack !== 1'b1 || !reg_rst_n);
    rdata = reg_rdata;
    progress_cycle = cycle;

    // STATUS is sampled at the reg_clk edge that raised reg_ack, and pt_tready must not have risen
    // before an edge at which STATUS[4] was still set.
    if (!write && addr == REG_STATUS && rdata[4] && rst_n && core_ready_seen
        && ready_seen_time <= $realtime - REG_PERIOD_NS)
      fail($sformatf("STATUS %h shows the core reset in progress, but pt_tready was high %0.1f ns earlier",
                     rdata, $realtime - REG_PERIOD_NS - ready_seen_time));

    // release
    #(REG_HOLD_NS);
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_check(input logic [5:0] addr, input logic [31:0] want,
                           input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("register %02h reads %h, want %h (mask %h)", addr, data, want, mask));
  endtask

  // Poll STATUS until the masked bits match, and fail after about 40 us.
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] want, input string what,
                             output logic [31:0] status);
    for (int tries = 0; ; tries++) begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == want) break;
      if (tries == 200) begin
        fail($sformatf("STATUS %h never showed %s", status, what));
        break;
      end
      #(100);
    end
  endtask

  task automatic wait_tiles_started(input int count);
    logic [31:0] tiles;
    for (int tries = 0; ; tries++) begin
      reg_read(REG_TILES, tiles);
      if (tiles >= count) break;
      if (tries == 1000) begin
        fail($sformatf("TILES stays at %0d, want %0d", tiles, count));
        break;
      end
      #(100);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Configuration

  logic [31:0] written [1:5];
  bit          scramble = 1'b0;

  function automatic logic [31:0] readback(input logic [5:0] addr, input logic [31:0] value);
    case (addr)
      REG_ORIGIN_X, REG_ORIGIN_Y, REG_ORIGIN_Z: return {16'b0, value[15:0]};
      REG_SHIFT: begin
        logic [31:0] shift = '0;
        for (int a = 0; a < 3; a++) shift[4*a +: 4] = value[4*a +: 4] > 12 ? 4'd12 : value[4*a +: 4];
        return shift;
      end
      REG_MODE: return {31'b0, value[0]};
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] readback_mask(input logic [5:0] addr);
    case (addr)
      REG_ORIGIN_X, REG_ORIGIN_Y, REG_ORIGIN_Z: return 32'h0000_FFFF;
      REG_SHIFT: return 32'h0000_0FFF;
      REG_MODE: return 32'h0000_0001;
      default: return '0;
    endcase
  endfunction

  task automatic forget_written();
    for (int a = 1; a <= 5; a++) written[a] = '0;
  endtask

  task automatic write_config_reg(input logic [5:0] addr, input logic [31:0] value);
    if (readback(addr, value) !== readback(addr, written[addr])) reg_write(addr, value);
    written[addr] = value;
  endtask

  task automatic check_config_regs();
    for (int a = 1; a <= 5; a++)
      reg_check(6'(a), readback(6'(a), written[a]), readback_mask(6'(a)));
  endtask

  // A shift of 12 is sometimes written as 13 to 15, which the register stores as 12.
  task automatic commit_config(input logic [60:0] cfg, input string label);
    logic [11:0] shift = cfg[59:48];
    for (int a = 0; a < 3; a++)
      if (shift[4*a +: 4] == 12) shift[4*a +: 4] = 4'(12 + $urandom_range(3, 0));
    write_config_reg(REG_ORIGIN_X, {16'b0, cfg[15:0]});
    write_config_reg(REG_ORIGIN_Y, {16'b0, cfg[31:16]});
    write_config_reg(REG_ORIGIN_Z, {16'b0, cfg[47:32]});
    write_config_reg(REG_SHIFT, {20'b0, shift});
    write_config_reg(REG_MODE, {31'b0, cfg[60]});
    reg_write(REG_COMMIT, 32'h1);
    commits++;
    $display("[%0t] commit %0d: %s, %s", $time, commits, label, cfg[60] ? "static" : "per-tile");

    // other values after the commit must not reach the core
    if (scramble) begin
      write_config_reg(REG_ORIGIN_X, $urandom());
      write_config_reg(REG_ORIGIN_Y, $urandom());
      write_config_reg(REG_ORIGIN_Z, $urandom());
      write_config_reg(REG_SHIFT, $urandom());
      write_config_reg(REG_MODE, $urandom());
    end
  endtask

  function automatic bit needs_commit(input int t);
    return !(tile_cfg(t)[60] && static_in_force && tile_cfg(t) == cfg_in_force);
  endfunction

  // Commit the tiles up to last in order. Before a new configuration follows tiles that reuse a
  // static one, wait until those tiles have started, or they would take the new entry.
  task automatic commit_through(input int last);
    while (next_commit <= last && next_commit < num_tiles) begin
      int t = next_commit;
      if (needs_commit(t)) begin
        if (reuse_pending) wait_tiles_started(t - tile_base);
        commit_config(tile_cfg(t), $sformatf("tile %0d", t));
        reuse_pending = 1'b0;
      end else begin
        reuse_pending = 1'b1;
      end
      static_in_force = tile_cfg(t)[60];
      cfg_in_force = tile_cfg(t);
      next_commit++;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_accepted(input int beat);
    while (src_next < beat) @(posedge clk);
  endtask

  task automatic wait_source_stalled();
    int last;
    do begin
      last = src_next;
      wait_cycles(300);
    end while (src_next != last);
  endtask

  task automatic wait_output_done();
    while (!(src_next >= src_stop || src_next >= num_beats) || expected_tiles.size() > 0 || out_beat > 0)
      @(posedge clk);
  endtask

  task automatic start_streams(input int gap_mode, input int ready_mode, input int stop = MAX_BEATS);
    src_gap_mode = gap_mode;
    sink_mode = ready_mode;
    src_stop = stop;
  endtask

  task automatic power_up();
    // Both resets are low from time zero. Checks start once the reset has had time to act.
    #(40);
    armed = 1'b1;
    #(60);
    @(posedge reg_clk);
    #(3.0);
    reg_rst_n = 1'b1;
    core_reset_release();
    forget_written();
    reg_check(REG_ID, ID_VALUE);
    begin
      logic [31:0] status;
      poll_status(ST_SNAPSHOT | ST_REALIGN, ST_SNAPSHOT, "a snapshot after power-up", status);
      reg_write(REG_STATUS, ST_SEEN);
      reg_read(REG_STATUS, status);
      if ((status & (ST_LEVEL | ST_CROSSING | ST_REALIGN | ST_SEEN)) != 0)
        fail($sformatf("STATUS %h after power-up and a write of 1 to bit 8", status));
    end
    $display("[%0t] out of reset", $time);
  endtask

  // Read the counters once a snapshot after the last tile has arrived.
  task automatic check_counters(input int level = 0);
    logic [31:0] status;
    #(1000);
    reg_check(REG_TILES, tiles_in);
    reg_check(REG_DROPS, expected_drops);
    for (int b = 0; b < 4; b++) reg_check(REG_OVERFLOW0 + 6'(b), expected_overflow[b]);
    reg_read(REG_STATUS, status);
    if ((status & (ST_LEVEL | ST_CROSSING | ST_REALIGN | ST_SNAPSHOT)) != (ST_SNAPSHOT | level))
      fail($sformatf("STATUS %h at the end, want level %0d and a valid snapshot", status, level));
    $display("[%0t] counters: %0d tiles, %0d drops, overflows %0d %0d %0d %0d", $time, tiles_in,
             expected_drops, expected_overflow[0], expected_overflow[1], expected_overflow[2],
             expected_overflow[3]);
  endtask

  // After a core reset: the register side has seen it, the queue holds only what is expected and
  // the counters start from zero. A fresh snapshot comes only once both sides have realigned.
  task automatic check_after_core_reset(input bit expect_seen, input int level = 0);
    logic [31:0] status;
    if (expect_seen) poll_status(ST_SEEN, ST_SEEN, "the core reset seen", status);
    poll_status(ST_REALIGN | ST_SNAPSHOT | ST_LEVEL, ST_SNAPSHOT | 32'(level),
                $sformatf("the end of the realignment with queue level %0d", level), status);
    for (int a = 8; a <= 13; a++) reg_check(6'(a), 32'h0);
    reg_write(REG_STATUS, ST_SEEN);
    reg_check(REG_STATUS, 32'h0, ST_SEEN);
  endtask

  task automatic run_case(input string name, input int gap_mode, input int ready_mode);
    load_case(name);
    start_streams(gap_mode, ready_mode);
    commit_through(num_tiles - 1);
    wait_output_done();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  // Throughput: every queue entry is committed ahead and neither stream ever waits.
  task automatic run_workload();
    longint largest = 0;
    load_case("workload");
    start_streams(0, 0);
    commit_through(num_tiles - 1);
    wait_output_done();
    for (int t = 1; t < first_beat_cycle.size(); t++) begin
      $display("tile %0d starts %0d cycles after tile %0d", t, first_beat_cycle[t] - first_beat_cycle[t - 1],
               t - 1);
      if (t >= 2 && first_beat_cycle[t] - first_beat_cycle[t - 1] > largest)
        largest = first_beat_cycle[t] - first_beat_cycle[t - 1];
    end
    if (first_beat_cycle.size() < 3) fail("too few tiles for a steady-state figure");
    $display("FIGURE tile_cycles %0d", largest);
    if (largest > TILE_PERIOD_LIMIT)
      fail($sformatf("tile period %0d cycles, above %0d", largest, TILE_PERIOD_LIMIT));
    check_counters();
  endtask

  // Back-pressure on both streams, commits into a full queue and a swap held by the sink
  task automatic run_stalls();
    logic [31:0] status;
    int ahead;
    load_case("random");
    scramble = 1'b1;

    // hold the first beat of tile 0 with no configuration
    start_streams(2, 2, tile_first_beat[1]);
    wait_cycles(300);
    if (src_next > 2) fail($sformatf("%0d beats accepted with no configuration", src_next));
    reg_check(REG_TILES, 0);

    // tile 0 takes the first commit, four fill the queue and a fifth waits
    commit_through(5);
    ahead = next_commit - 1;
    poll_status(ST_LEVEL | ST_SNAPSHOT, ST_SNAPSHOT | 32'(ahead > 4 ? 4 : ahead), "a full queue", status);
    if (ahead > 4 && !status[3]) fail($sformatf("STATUS %h: no commit waiting at a full queue", status));
    check_config_regs();
    reg_check(REG_ID, ID_VALUE);

    // let the next tiles in while the sink holds the swap
    sink_hold = 1'b1;
    src_stop = MAX_BEATS;
    wait_cycles(3000);
    poll_status(ST_CROSSING, 0, "the waiting commit queued", status);
    check_config_regs();
    wait_cycles(1000);
    sink_hold = 1'b0;

    commit_through(num_tiles - 1);
    wait_output_done();
    check_counters();
  endtask

  // Send the whole case with the sink held until the source stops, then release it. One-beat
  // tiles, each with its own origin, queue in the key-and-sort partition until its configuration
  // FIFO is full.
  task automatic backlog_round(input int committed = 0);
    logic [31:0] started;
    sink_hold = 1'b1;
    restart_case(0);
    next_commit = committed;
    src_stop = MAX_BEATS;
    commit_through(num_tiles - 1);
    wait_source_stalled();
    reg_read(REG_TILES, started);
    $display("[%0t] %0d tiles started since the reset, releasing the sink", $time, started);
    sink_hold = 1'b0;
    wait_output_done();
  endtask

  // A full configuration FIFO shows an entry written out of turn only at its read pointer, so the
  // second round comes four tiles after the first and fills the FIFO with the pointers elsewhere.
  task automatic run_backlog();
    localparam int RESET_TILES = 13;
    localparam int SHIFT_TILES = 4;
    logic [31:0] started;
    logic [31:0] status;
    load_case("backlog");

    // reset with the swap held and a closed batch waiting for the network
    sink_hold = 1'b1;
    start_streams(0, 1, tile_first_beat[RESET_TILES]);
    commit_through(RESET_TILES - 1);
    wait_source_stalled();
    reg_read(REG_TILES, started);
    $display("[%0t] %0d tiles started behind the held swap, resetting the core", $time, started);
    core_reset_assert();

    // commit while rst_n is still low, once the register side has seen the reset
    poll_status(ST_SEEN | ST_REALIGN, ST_SEEN | ST_REALIGN, "the core reset seen during the reset", status);
    commit_config(tile_cfg(0), "tile 0, during the core reset");
    reg_read(REG_STATUS, status);
    if (!status[3]) fail($sformatf("STATUS %h: the commit made during the core reset is not crossing", status));
    core_reset_release();
    check_after_core_reset(1'b1, 1);

    // first round
    backlog_round(1);

    // move the FIFO pointers on
    restart_case(0);
    src_stop = tile_first_beat[SHIFT_TILES];
    commit_through(SHIFT_TILES - 1);
    wait_output_done();

    // second round
    backlog_round();
    check_counters();
  endtask

  // Static tiles share one commit; the mode travels with each commit.
  task automatic run_static();
    load_case("static");
    scramble = 1'b1;
    start_streams(1, 1);
    commit_through(num_tiles - 1);
    wait_output_done();
    check_counters();
  endtask

  // Core reset alone, after an odd and after an even number of commits
  task automatic run_core_reset();
    logic [31:0] data;
    int resent;
    load_case("random");
    start_streams(1, 1);

    // first reset in the middle of tile 1; a point is offered as soon as it ends
    commit_through(2);
    wait_accepted(tile_first_beat[1] + int'(tile_line[1][79:64]) / 2);
    if (commits % 2 != 1) fail("the first core reset needs an odd commit count");
    core_reset_assert();
    #(40);
    core_reset_release();
    reg_read(REG_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h in the first cycle after a core reset", data));
    check_after_core_reset(1'b1);
    commit_through(tile_base + 1);

    // second reset, with the next tile's configuration the last commit, in static mode
    resent = next_commit;
    src_stop = tile_first_beat[resent];
    wait_accepted(src_stop);
    if (commits % 2 == 0) commit_config(tile_cfg(0) ^ 61'h0000_8000_8000_8000, "decoy");
    commit_config(tile_cfg(resent) | 61'(1) << 60, $sformatf("tile %0d", resent));
    if (commits % 2 != 0) fail("the second core reset needs an even commit count");
    while (expected_tiles.size() > 0 || (out_beat > 0 && out_beat < 300)) @(posedge clk);
    core_reset_assert();
    #(25);
    core_reset_release();
    reg_read(REG_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h in the first cycle after a core reset", data));

    // the static resend stands in for that tile's commit
    check_after_core_reset(1'b1, 1);
    static_in_force = 1'b1;
    cfg_in_force = tile_cfg(resent) | 61'(1) << 60;
    next_commit = resent + 1;
    src_stop = MAX_BEATS;
    commit_through(num_tiles - 1);
    wait_output_done();
    check_counters();
  endtask

  // Register reset alone: the core and both streams go on.
  task automatic run_reg_reset();
    logic [31:0] status;
    logic [31:0] data;
    int started_before;
    load_case("random");
    start_streams(1, 1);

    // odd commit count, none crossing, and a read held across the end of the reset
    commit_through(2);
    poll_status(ST_CROSSING, 0, "no commit crossing", status);
    wait_accepted(tile_first_beat[1] + 20);
    reg_reset_with_read();
    check_reset_registers();
    started_before = tiles_in;
    reg_read(REG_TILES, data);
    if (data + 1 < started_before || data > tiles_in)
      fail($sformatf("TILES reads %0d after a register reset, %0d to %0d started", data, started_before, tiles_in));

    // even commit count
    commit_through(3);
    poll_status(ST_CROSSING, 0, "no commit crossing", status);
    reg_reset_with_read();
    check_reset_registers();
    check_shift_clamp();

    // one reg_clk edge in mid-traffic, then a snapshot and a commit
    wait_accepted(tile_first_beat[3] + 20);
    started_before = tiles_in;
    reg_reset_one_edge();
    check_reset_registers();
    poll_status(ST_SNAPSHOT | ST_REALIGN, ST_SNAPSHOT, "a fresh snapshot", status);
    reg_read(REG_TILES, data);
    if (data + 1 < started_before || data > tiles_in)
      fail($sformatf("TILES reads %0d after a register reset, %0d to %0d started", data, started_before, tiles_in));
    commit_through(4);
    poll_status(ST_CROSSING, 0, "the commit queued", status);

    // a commit that meets the reset: either outcome, told by the queue level
    src_stop = tile_first_beat[5];
    wait_accepted(src_stop);
    poll_status(ST_LEVEL | ST_CROSSING | ST_SNAPSHOT, ST_SNAPSHOT, "an empty queue", status);
    commit_into_reset(tile_cfg(5));
    #(500);
    poll_status(ST_SNAPSHOT, ST_SNAPSHOT, "a snapshot", status);
    #(500);
    reg_read(REG_STATUS, status);
    if (status[2:0] == 3'd1) begin
      $display("[%0t] the commit met the register reset and was kept", $time);
    end else if (status[2:0] == 3'd0) begin
      $display("[%0t] the commit met the register reset and was lost", $time);
      commit_config(tile_cfg(5), "tile 5 again");
    end else begin
      fail($sformatf("STATUS %h after a commit met a register reset", status));
    end
    next_commit = 6;
    src_stop = MAX_BEATS;
    commit_through(num_tiles - 1);
    wait_output_done();
    check_counters();
  endtask

  // Reset the register side 0.5 ns after it acknowledges a commit, while the payload still crosses.
  // The request falls with the reset, because one held across it would start a second commit.
  task automatic commit_into_reset(input logic [60:0] cfg);
    write_config_reg(REG_ORIGIN_X, {16'b0, cfg[15:0]});
    write_config_reg(REG_ORIGIN_Y, {16'b0, cfg[31:16]});
    write_config_reg(REG_ORIGIN_Z, {16'b0, cfg[47:32]});
    write_config_reg(REG_SHIFT, {20'b0, cfg[59:48]});
    write_config_reg(REG_MODE, {31'b0, cfg[60]});
    while (reg_busy) @(posedge reg_clk);
    reg_busy = 1'b1;
    @(posedge reg_clk);
    #(REG_HOLD_NS);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = REG_COMMIT;
    reg_wdata = 32'h1;
    @(posedge reg_ack);
    #(0.5);
    commits++;
    $display("[%0t] commit %0d: meets a register reset", $time, commits);
    reg_req = 1'b0;
    reg_reset_pulse(45.0);
    reg_busy = 1'b0;
  endtask

  task automatic reg_reset_pulse(input real low_ns);
    reg_rst_n = 1'b0;
    forget_written();
    $display("[%0t] register reset, %0d commits so far", $time, commits);
    #(low_ns);
    reg_rst_n = 1'b1;
  endtask

  // Hold an ID read across the end of a register reset; it must complete as a new access.
  task automatic reg_reset_with_read();
    logic [31:0] data;
    @(posedge reg_clk);
    #(3.0);
    fork
      reg_reset_pulse(45.0);
      begin
        #(1.0);
        reg_read(REG_ID, data);
        if (data !== ID_VALUE) fail($sformatf("ID reads %h across a register reset", data));
      end
    join
  endtask

  // Hold reg_rst_n low across exactly one reg_clk edge and read ID from the next cycle on. The
  // synchronizer releases at the second edge after reg_rst_n rises and the request is registered at
  // the third, so the acknowledge can come at the fourth edge at the earliest.
  task automatic reg_reset_one_edge();
    logic [31:0] data;
    int count;
    while (reg_busy) @(posedge reg_clk);
    reg_busy = 1'b1;

    // low from 3 ns after one edge to 3 ns after the next
    @(posedge reg_clk);
    #(3.0);
    reg_rst_n = 1'b0;
    forget_written();
    $display("[%0t] register reset over one reg_clk edge, %0d commits so far", $time, commits);
    @(posedge reg_clk);
    #(3.0);
    reg_rst_n = 1'b1;

    // read ID, counting edges from the release
    @(posedge reg_clk);
    #(REG_HOLD_NS);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = REG_ID;
    count = 1;
    do begin
      @(posedge reg_clk);
      #(REG_HOLD_NS);
      count++;
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    progress_cycle = cycle;
    $display("[%0t] ID read acknowledged at reg_clk edge %0d after the release", $time, count);
    if (count < 4)
      fail($sformatf("ID read acknowledged at reg_clk edge %0d after a one-edge register reset, want 4 or later",
                     count));
    if (data !== ID_VALUE) fail($sformatf("ID reads %h after a one-edge register reset", data));

    // release
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
    reg_busy = 1'b0;
  endtask

  task automatic check_reset_registers();
    logic [31:0] status;
    check_config_regs();
    reg_check(REG_COMMIT, 32'h0);
    reg_read(REG_STATUS, status);
    if ((status & (ST_CROSSING | ST_REALIGN | ST_SEEN)) != 0)
      fail($sformatf("STATUS %h after a register reset", status));
  endtask

  // Shift fields above 12 read back as 12, read-only and unused addresses ignore writes.
  task automatic check_shift_clamp();
    write_config_reg(REG_SHIFT, 32'h0000_0FDE);
    reg_check(REG_SHIFT, 32'h0000_0CCC, 32'h0000_0FFF);
    write_config_reg(REG_SHIFT, 32'h0000_0B6C);
    reg_check(REG_SHIFT, 32'h0000_0B6C, 32'h0000_0FFF);
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, ID_VALUE);
    reg_write(REG_COMMIT, 32'h0);
    reg_write(6'h0E, 32'hFFFF_FFFF);
    reg_check(6'h0E, 32'h0);
    reg_check(6'h3F, 32'h0);
    check_config_regs();
  endtask

  // Core resets shorter than one reg_clk cycle, of one and a half, of under one and of one clk
  // cycle, after an odd commit count
  task automatic run_short_reset();
    logic [31:0] status;
    real pulse_ns;
    load_case("random");
    start_streams(1, 1, 0);

    // 10 ns between two reg_clk edges
    short_reset_after_commit(10.0);
    commit_through(0);
    poll_status(ST_LEVEL | ST_CROSSING | ST_SNAPSHOT, ST_SNAPSHOT | 1, "exactly one entry", status);
    src_stop = tile_first_beat[2];
    commit_through(1);
    wait_output_done();

    // 30 ns, over one reg_clk edge
    short_reset_after_commit(30.0);
    commit_through(2);
    poll_status(ST_LEVEL | ST_CROSSING | ST_SNAPSHOT, ST_SNAPSHOT | 1, "exactly one entry", status);
    src_stop = tile_first_beat[4];
    commit_through(3);
    wait_output_done();

    // 0.4 ns from 0.3 ns after a clk edge, covering no clk edge
    core_reset_assert();
    #(0.4);
    core_reset_release();
    check_after_core_reset(1'b1);

    // one clk period from 0.3 ns after an edge, covering exactly one clk edge
    pulse_ns = period_ns;
    void'($value$plusargs("pulse_ns=%f", pulse_ns));
    short_reset_after_commit(pulse_ns);
    commit_through(4);
    poll_status(ST_LEVEL | ST_CROSSING | ST_SNAPSHOT, ST_SNAPSHOT | 1, "exactly one entry", status);
    src_stop = MAX_BEATS;
    commit_through(num_tiles - 1);
    wait_output_done();
    check_counters();
  endtask

  // Leave an odd number of completed commits behind, the last ones decoys that the reset must clear.
  task automatic short_reset_after_commit(input real low_ns);
    logic [31:0] status;
    int decoys = 1;
    logic [60:0] decoy = tile_cfg(0) ^ 61'h0000_8000_8000_8000;
    if (commits % 2 == 1) begin
      commit_config(decoy ^ 61'h0000_4000_0000_0000, "decoy");
      decoys++;
    end
    commit_config(decoy, "decoy");
    poll_status(ST_CROSSING | ST_LEVEL, 32'(decoys), "the decoys queued", status);
    @(posedge reg_clk);
    #(3.0);
    core_reset_assert();
    #(low_ns);
    core_reset_release();
    check_after_core_reset(1'b1);
  endtask

  // Resets that fall 0.3 ns before an edge, with transfers on their way
  task automatic run_reset_edge();
    logic [31:0] data;
    load_case("random");

    // reg_rst_n just before the edge that would still see reg_ack high
    reg_busy = 1'b1;
    @(posedge reg_clk);
    #(REG_HOLD_NS);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = REG_ID;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    if (reg_rdata !== ID_VALUE) fail($sformatf("ID reads %h", reg_rdata));
    #(REG_HOLD_NS);
    reg_req = 1'b0;
    #(REG_PERIOD_NS - REG_HOLD_NS - 0.3);
    reg_reset_pulse(45.0);
    reg_busy = 1'b0;
    reg_check(REG_ID, ID_VALUE);

    // rst_n with a point offered and a voxel beat taken on the next edge
    start_streams(0, 0);
    commit_through(2);
    forever begin
      @(posedge clk);
      #(period_ns - 0.3);
      if (src_next > tile_first_beat[1] + 10 && pt_tvalid && pt_tready && vx_tvalid && vx_tready) break;
    end
    core_reset_now();
    #(30);
    core_reset_release();
    check_after_core_reset(1'b1);

    // both resets together in mid-traffic
    commit_through(tile_base + 1);
    wait_accepted(tile_first_beat[tile_base] + 50);
    core_reset_assert();
    reg_reset_pulse(50.0);
    core_reset_release();
    check_after_core_reset(1'b0);
    check_config_regs();
    commit_through(num_tiles - 1);
    wait_output_done();
    check_counters();

    // both resets again, reg_rst_n held past the clear with a STATUS read across its end
    core_reset_assert();
    fork
      reg_reset_pulse(REG_HELD_NS);
      begin
        #(20);
        core_reset_release();
      end
      begin
        #(1.0);
        reg_read(REG_STATUS, data);
        $display("[%0t] STATUS %h in the first access after the register reset", $time, data);
        if (!data[4]) fail($sformatf("STATUS %h after a register reset held past the clear, want bit 4 set", data));
      end
    join
    check_after_core_reset(1'b1);
    check_config_regs();

    // one more tile
    restart_case(0);
    src_stop = tile_first_beat[1];
    commit_through(0);
    wait_output_done();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Main

  initial begin
    int seed;
    foreach (expected_overflow[b]) expected_overflow[b] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("[%0t] run %s, clk period %0.4f ns", $time, test_name, period_ns);
    power_up();

    case (test_name)
      "workload":    run_workload();
      "merge":       run_case("merge", 0, 1);
      "range":       run_case("range", 1, 1);
      "partial":     run_case("partial", 1, 1);
      "stalls":      run_stalls();
      "backlog":     run_backlog();
      "static":      run_static();
      "core_reset":  run_core_reset();
      "reg_reset":   run_reg_reset();
      "short_reset": run_short_reset();
      "reset_edge":  run_reset_edge();
      default:       fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
