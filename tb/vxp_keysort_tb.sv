// Key-and-sort partition testbench

`timescale 1ns/1ps

module vxp_keysort_tb;

  import vxp_pkg::*;

  // case sizes
  localparam int MAX_TILES = 16;
  localparam int MAX_BEATS = 20000;
  localparam int MAX_BUS   = MAX_BEATS + MAX_TILES;

  // link credits, from the partition interfaces of the specification
  localparam int IN_CREDITS   = 8;
  localparam int BANK_CREDITS = 16;

  // Outputs may still carry beats, credits and drops at the first three edges of a reset.
  localparam int STALE_EDGES = 3;

  // cycles allowed for the pipeline to fill in the workload run
  localparam int FILL_CYCLES = 64;

  // run limits
  localparam int  WATCHDOG_CYCLES = 20000;
  localparam real RUN_LIMIT_NS    = 300000.0;
  localparam int  ERROR_LIMIT     = 10;

  // pins
  real                 period_ns = 0.9804;
  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                in_valid = 1'b0;
  logic [IN_W-1:0]     in_data = '0;
  logic                in_last = 1'b0;
  logic                in_ready;
  logic                cfg_valid = 1'b0;
  logic [ORIGIN_W-1:0] cfg_origin = '0;
  logic [SHIFTS_W-1:0] cfg_shift = '0;
  logic [3:0]          dist_valid;
  logic [DIST_W-1:0]   dist_data;
  logic [3:0]          dist_ready = '0;
  logic                cnt_drop;
  logic                scan_en = 1'b0;
  logic [3:0]          scan_in = '0;
  logic [3:0]          scan_out;

  vxp_keysort dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_last    (in_last),
    .in_ready   (in_ready),
    .cfg_valid  (cfg_valid),
    .cfg_origin (cfg_origin),
    .cfg_shift  (cfg_shift),
    .dist_valid (dist_valid),
    .dist_data  (dist_data),
    .dist_ready (dist_ready),
    .cnt_drop   (cnt_drop),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // run state
  string  test_name = "";
  int     errors = 0;
  bit     armed = 1'b0;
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
  logic [159:0] count_line [0:MAX_TILES];
  logic [63:0]  bus_line   [0:MAX_BUS];

  int num_tiles = 0;
  int num_beats = 0;
  int num_bus = 0;
  int tile_first_beat [0:MAX_TILES];
  int tile_first_bus  [0:MAX_TILES];
  int beat_tile       [0:MAX_BEATS];

  function automatic int tile_drops(input int t);
    return int'(count_line[t][159:128]);
  endfunction

  task automatic load_case(input string name);
    string dir = {"tests/cases/", name, "/"};
    int total = 0;

    // fill first, so that a short file cannot leave stale lines
    foreach (tile_line[i]) tile_line[i] = '0;
    foreach (point_line[i]) point_line[i] = '0;
    foreach (count_line[i]) count_line[i] = '0;
    foreach (bus_line[i]) bus_line[i] = '0;
    $readmemh({dir, "tiles.hex"}, tile_line);
    $readmemh({dir, "points.hex"}, point_line);
    $readmemh({dir, "counts.hex"}, count_line);
    $readmemh({dir, "dist.hex"}, bus_line);

    // find the end markers
    num_tiles = 0;
    while (num_tiles <= MAX_TILES && tile_line[num_tiles] !== '1) num_tiles++;
    num_beats = 0;
    while (num_beats <= MAX_BEATS && point_line[num_beats] !== '1) num_beats++;
    num_bus = 0;
    while (num_bus <= MAX_BUS && bus_line[num_bus] !== '1) num_bus++;
    if (num_tiles == 0 || num_tiles > MAX_TILES || num_beats > MAX_BEATS || num_bus > MAX_BUS
        || count_line[num_tiles] !== '1) begin
      fail($sformatf("case %s: missing file or end marker", name));
      finish_run();
    end

    // tile boundaries of the points
    for (int t = 0; t < num_tiles; t++) begin
      tile_first_beat[t] = total;
      total += int'(tile_line[t][79:64]);
      if (tile_line[t][79:64] == 0 || tile_line[t][63:61] != 0 || count_line[t] === '1)
        fail($sformatf("case %s: bad tile line %0d", name, t));
    end
    tile_first_beat[num_tiles] = total;
    if (total != num_beats || point_line[num_beats - 1][64] !== 1'b1)
      fail($sformatf("case %s: %0d beats in the tiles, %0d in points.hex", name, total, num_beats));
    for (int t = 0; t < num_tiles; t++)
      for (int i = tile_first_beat[t]; i < tile_first_beat[t + 1]; i++) beat_tile[i] = t;

    // tile boundaries of the bus, each tile ending with its token
    total = 0;
    for (int t = 0; t < num_tiles; t++) begin
      tile_first_bus[t] = total;
      while (total < num_bus && int'(bus_line[total][63:48]) == t && bus_line[total][43:40] != 4'hF) total++;
      if (total == num_bus || int'(bus_line[total][63:48]) != t)
        fail($sformatf("case %s: tile %0d has no end-of-tile token in dist.hex", name, t));
      total++;
    end
    tile_first_bus[num_tiles] = total;
    if (total != num_bus) fail($sformatf("case %s: dist.hex holds lines past the last tile", name));

    $display("[%0t] case %s: %0d tiles, %0d beats, %0d bus beats", $time, name, num_tiles, num_beats,
             num_bus);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Reset tracking

  // Every process acts on the first edge that samples rst_n low, and then ignores the outputs for
  // the edges that may still show work from before the reset.
  logic rst_n_seen = 1'b1;
  int   stale_left = 0;
  int   high_edges = 0;
  int   resets = 0;

  always @(posedge clk) begin
    rst_n_seen <= rst_n;
    if (!rst_n && rst_n_seen) stale_left <= STALE_EDGES - 1;
    else if (stale_left > 0) stale_left <= stale_left - 1;
    high_edges <= rst_n ? high_edges + 1 : 0;
  end

  function automatic bit reset_begins();
    return !rst_n && rst_n_seen;
  endfunction

  function automatic bit outputs_live();
    return !reset_begins() && stale_left == 0;
  endfunction

  task automatic core_reset(input int low_cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    resets++;
    $display("[%0t] reset %0d for %0d cycles at cycle %0d", $time, resets, low_cycles, cycle);
    repeat (low_cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Point source, with the top's credits

  int          src_next = 0;
  int          src_stop = 0;
  int          src_gap = 0;
  int          src_gap_mode = 0;
  int          src_wait = 8;
  int          src_tile = 0;
  bit          src_tile_open = 1'b0;
  bit          junk = 1'b0;
  int          in_credits = IN_CREDITS;
  int          in_owed = 0;
  int          in_delay = 2;
  logic [15:0] in_return = '0;
  int          expected_tiles [$];
  int          drops_sent = 0;
  longint      first_send_cycle = -1;

  always @(posedge clk) begin
    if (reset_begins()) begin
      // lose the tiles in flight and send the interrupted tile again from its first beat
      if (src_tile_open) src_next = tile_first_beat[src_tile];
      src_tile_open = 1'b0;
      src_wait = $urandom_range(40, 8);
      expected_tiles.delete();
      in_credits = IN_CREDITS;
      in_owed = 0;
      in_return = '0;
      drops_sent = 0;
      src_gap = 0;
    end

    // take credits back
    if (outputs_live() && $isunknown(in_ready)) fail("in_ready unknown");
    if (outputs_live() && in_ready === 1'b1) begin
      if (in_owed == 0) fail("in_ready pulse with no point outstanding");
      else begin
        in_owed--;
        in_return[in_delay - 1] = 1'b1;
      end
    end
    in_credits += int'(in_return[0]);
    in_return = in_return >> 1;

    // present the next beat
    if (!rst_n || high_edges < src_wait) begin
      in_valid <= 1'b0;
      cfg_valid <= 1'b0;
    end else if (src_gap > 0) begin
      src_gap--;
      idle_inputs();
    end else if (in_credits > 0 && src_next < src_stop && src_next < num_beats) begin
      automatic int t = beat_tile[src_next];
      in_valid <= 1'b1;
      in_data <= point_line[src_next][IN_W-1:0];
      in_last <= point_line[src_next][64];
      if (src_next == tile_first_beat[t]) begin
        cfg_valid <= 1'b1;
        cfg_origin <= tile_line[t][ORIGIN_W-1:0];
        cfg_shift <= tile_line[t][ORIGIN_W +: SHIFTS_W];
        expected_tiles.push_back(t);
        drops_sent += tile_drops(t);
      end else begin
        cfg_valid <= 1'b0;
        if (junk) begin
          cfg_origin <= ORIGIN_W'({$urandom(), $urandom()});
          cfg_shift <= SHIFTS_W'($urandom());
        end
      end
      src_tile = t;
      src_tile_open = !point_line[src_next][64];
      in_credits--;
      in_owed++;
      src_next++;
      progress_cycle = cycle;
      if (first_send_cycle < 0) first_send_cycle = cycle;

      // choose the idle time before the next beat
      case (src_gap_mode)
        1: src_gap = ($urandom_range(3, 0) == 0) ? $urandom_range(3, 1) : 0;
        2: src_gap = ($urandom_range(299, 0) == 0) ? $urandom_range(400, 100) :
                     ($urandom_range(7, 0) == 0) ? $urandom_range(4, 1) : 0;
        default: src_gap = 0;
      endcase
    end else begin
      idle_inputs();
    end
  end

  // The partition reads in_data and in_last only with in_valid, and cfg_* only with cfg_valid.
  task automatic idle_inputs();
    in_valid <= 1'b0;
    cfg_valid <= 1'b0;
    if (junk) begin
      in_data <= IN_W'({$urandom(), $urandom()});
      in_last <= 1'($urandom());
      cfg_origin <= ORIGIN_W'({$urandom(), $urandom()});
      cfg_shift <= SHIFTS_W'($urandom());
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Bank sinks

  // Each bank holds the beats it was sent in a FIFO of BANK_CREDITS entries, pops them, and sends
  // a ready pulse bank_delay edges after each pop.
  int          bank_mode = 0;
  int          bank_delay = 3;
  logic [3:0]  bank_hold = '0;
  int          bank_fill [4];
  int          bank_owed [4];
  int          bank_stall [4];
  logic [31:0] bank_return [4];
  int          bank_peak [4];

  function automatic bit bank_pops(input int b);
    if (bank_hold[b]) return 1'b0;
    case (bank_mode)
      1: return $urandom_range(3, 0) != 0;
      2: begin
        if (bank_stall[b] > 0) begin
          bank_stall[b]--;
          return 1'b0;
        end
        if ($urandom_range(199, 0) == 0) bank_stall[b] = $urandom_range(400, 50);
        return $urandom_range(3, 0) != 0;
      end
      3: return (cycle + longint'(b)) % 8 == 0;
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (reset_begins()) begin
        bank_fill[b] = 0;
        bank_owed[b] = 0;
        bank_return[b] = '0;
        bank_stall[b] = 0;
      end

      // send the credit that falls due
      dist_ready[b] <= bank_return[b][0];
      if (bank_return[b][0]) bank_owed[b]--;
      bank_return[b] = bank_return[b] >> 1;

      // pop a beat that arrived at an earlier edge
      if (bank_fill[b] > 0 && bank_pops(b)) begin
        bank_fill[b]--;
        bank_return[b][bank_delay - 1] = 1'b1;
      end

      // take a beat, spending a credit
      if (outputs_live() && dist_valid[b]) begin
        bank_fill[b]++;
        bank_owed[b]++;
        if (bank_owed[b] > bank_peak[b]) bank_peak[b] = bank_owed[b];
        if (bank_owed[b] > BANK_CREDITS)
          fail($sformatf("bank %0d sent a beat with %0d credits spent", b, BANK_CREDITS));
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Bus checker

  // Every beat on the bus must be the next line of dist.hex for the oldest tile that has not ended.
  // The order leaves nothing open: batches close at SORT_W points or at the end of a tile and sort
  // by key and then by arrival index (specification, Data flow and Key-and-sort units), and the bus
  // keeps that order (specification, Key-and-sort partition ports).
  int     cur_tile = -1;
  int     bus_next = 0;
  int     bank_beat [4];
  int     drops_seen = 0;
  int     drops_due = 0;
  int     tiles_done = 0;
  longint last_token_cycle = 0;

  task automatic check_beat();
    logic [63:0] want;
    int          bank;

    // start of a tile
    if (cur_tile < 0) begin
      if (expected_tiles.size() == 0) begin
        fail($sformatf("bus beat valid %b data %h with no tile sent", dist_valid, dist_data));
        return;
      end
      cur_tile = expected_tiles.pop_front();
      bus_next = tile_first_bus[cur_tile];
      foreach (bank_beat[b]) bank_beat[b] = 0;
    end

    want = bus_line[bus_next];
    bank = 0;
    for (int b = 0; b < 4; b++) if (want[43:40] == 4'(1 << b)) bank = b;

    // Bits [37:0] of a token carry no meaning, so only its end-of-tile bit is compared
    // (specification, Key-and-sort partition ports).
    if (want[43:40] == 4'hF) begin
      if (dist_valid !== 4'hF || dist_data[DIST_EOT] !== 1'b1)
        fail($sformatf("tile %0d: got valid %b data %h, want the end-of-tile token to every bank",
                       cur_tile, dist_valid, dist_data));
    end else if (dist_valid !== want[43:40] || dist_data !== want[DIST_W-1:0]) begin
      fail($sformatf("tile %0d bank %0d point %0d: got valid %b data %h, want valid %b data %h",
                     cur_tile, bank, bank_beat[bank], dist_valid, dist_data, want[43:40],
                     want[DIST_W-1:0]));
    end
    if (want[43:40] != 4'hF) bank_beat[bank]++;
    bus_next++;

    // end of a tile, by which every drop of the tile has been counted
    if (want[43:40] == 4'hF) begin
      drops_due += tile_drops(cur_tile);
      if (drops_seen < drops_due)
        fail($sformatf("tile %0d ended with %0d drops counted, want %0d", cur_tile, drops_seen, drops_due));
      tiles_done++;
      last_token_cycle = cycle;
      $display("[%0t] tile %0d out, cycle %0d, %0d points to banks %0d %0d %0d %0d", $time, cur_tile,
               cycle, bus_next - tile_first_bus[cur_tile] - 1, bank_beat[0], bank_beat[1], bank_beat[2],
               bank_beat[3]);
      cur_tile = -1;
    end
  endtask

  always @(posedge clk) begin
    if (reset_begins()) begin
      cur_tile = -1;
      drops_seen = 0;
      drops_due = 0;
    end

    if (outputs_live()) begin
      if ($isunknown(dist_valid) || $isunknown(cnt_drop)) fail("dist_valid or cnt_drop unknown");

      // nothing leaves while the partition is held in reset
      if (!rst_n && (dist_valid != 4'h0 || in_ready || cnt_drop))
        fail($sformatf("outputs active in reset: dist_valid %b in_ready %b cnt_drop %b", dist_valid,
                       in_ready, cnt_drop));
      else begin
        if (dist_valid != 4'h0) begin
          check_beat();
          progress_cycle = cycle;
        end
        if (cnt_drop) begin
          drops_seen++;
          if (drops_seen > drops_sent)
            fail($sformatf("%0d drops counted, but the tiles sent hold %0d", drops_seen, drops_sent));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Run steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic power_up();
    foreach (bank_fill[b]) begin
      bank_fill[b] = 0;
      bank_owed[b] = 0;
      bank_stall[b] = 0;
      bank_return[b] = '0;
      bank_peak[b] = 0;
    end
    rst_n <= 1'b0;
    wait_cycles(6);
    armed = 1'b1;
    progress_cycle = cycle;
    rst_n <= 1'b1;
    $display("[%0t] out of reset", $time);
  endtask

  task automatic send_tiles(input int first, input int last);
    $display("[%0t] sending tiles %0d to %0d", $time, first, last);
    src_next = tile_first_beat[first];
    src_stop = tile_first_beat[last + 1];
  endtask

  function automatic bit bus_done();
    return src_next >= src_stop && expected_tiles.size() == 0 && cur_tile < 0;
  endfunction

  function automatic bit credits_back();
    return in_owed == 0 && in_return == '0 && bank_owed[0] == 0 && bank_owed[1] == 0 && bank_owed[2] == 0
           && bank_owed[3] == 0;
  endfunction

  // Wait until every tile sent has left the bus and the banks have had time to pop, then check that
  // every credit has come back and that the bus stays idle.
  task automatic wait_done();
    int settle = 0;
    while (!bus_done()) @(posedge clk);
    while (!credits_back() && settle < 1000) begin
      @(posedge clk);
      settle++;
    end
    wait_cycles(64);
    if (in_owed != 0 || in_credits != IN_CREDITS)
      fail($sformatf("%0d point credits at the end with %0d points owed, want %0d and none", in_credits,
                     in_owed, IN_CREDITS));
    for (int b = 0; b < 4; b++)
      if (bank_owed[b] != 0) fail($sformatf("bank %0d owes %0d credits at the end", b, bank_owed[b]));
    if (drops_seen != drops_due)
      fail($sformatf("%0d drops counted at the end, want %0d", drops_seen, drops_due));
    if (!bus_done()) fail("bus active after the last tile");
    $display("[%0t] all tiles out: %0d drops, peak bank credits spent %0d %0d %0d %0d", $time,
             drops_seen, bank_peak[0], bank_peak[1], bank_peak[2], bank_peak[3]);
  endtask

  // Wait until the source has had no credit for 100 cycles with beats left to send.
  task automatic wait_source_stalled();
    int idle = 0;
    while (idle < 100) begin
      @(posedge clk);
      idle = (src_next < src_stop && in_credits == 0) ? idle + 1 : 0;
      progress_cycle = cycle;
    end
    $display("[%0t] source stalled at beat %0d with %0d points outstanding", $time, src_next, in_owed);
  endtask

  task automatic run_case(input string name, input int gap_mode, input int mode, input bit scramble);
    load_case(name);
    src_gap_mode = gap_mode;
    bank_mode = mode;
    junk = scramble;
    power_up();
    send_tiles(0, num_tiles - 1);
    wait_done();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  // One point per cycle with every bank ready: the bus must carry a beat in every cycle once the
  // pipeline has filled.
  task automatic run_workload();
    longint span;
    longint limit;
    run_case("workload", 0, 0, 1'b0);
    span = last_token_cycle - first_send_cycle;
    limit = longint'(num_bus) + longint'(FILL_CYCLES);
    $display("[%0t] %0d bus beats in %0d cycles from the first point", $time, num_bus, span);
    if (span > limit) fail($sformatf("bus took %0d cycles, limit %0d", span, limit));
  endtask

  // Banks that stall for hundreds of cycles and credits that come back late on both links
  task automatic run_stalls();
    bank_delay = 12;
    in_delay = 4;
    run_case("random", 2, 2, 1'b1);
  endtask

  // Every bank pops one beat in eight cycles, so points and tokens wait for their credits.
  task automatic run_credits();
    bank_delay = 6;
    in_delay = 3;
    run_case("merge", 1, 3, 1'b1);
  endtask

  // Tiles 0 and 1 drain first. Bank 0 is then held, so that the 16 points of tile 2 spend all its
  // credits and the token waits with credits 0, 16, 16 and 16 while one-beat tiles queue their
  // configurations inside the partition until the source stalls. The second pass moves the
  // configuration FIFO's pointers by twelve, so that the third fills it at other entries.
  task automatic run_backlog_pass();
    send_tiles(0, 1);
    wait_done();
    bank_hold = 4'h1;
    send_tiles(2, num_tiles - 1);
    wait_source_stalled();
    if (in_owed != IN_CREDITS) fail($sformatf("stalled with %0d points outstanding", in_owed));
    if (bank_owed[0] != BANK_CREDITS || bank_owed[1] != 0 || bank_owed[2] != 0 || bank_owed[3] != 0)
      fail($sformatf("stalled with bank credits spent %0d %0d %0d %0d, want 16, 0, 0 and 0", bank_owed[0],
                     bank_owed[1], bank_owed[2], bank_owed[3]));
    bank_hold = '0;
    wait_done();
  endtask

  task automatic run_backlog();
    load_case("backlog");
    src_gap_mode = 0;
    bank_mode = 1;
    junk = 1'b1;
    power_up();
    run_backlog_pass();
    send_tiles(3, 14);
    wait_done();
    run_backlog_pass();
  endtask

  // Resets of two cycles and more in mid-tile, one with a backlog held inside the partition.
  // The interrupted tile is sent again after each.
  task automatic run_core_reset();
    load_case("random");
    src_gap_mode = 1;
    bank_mode = 1;
    junk = 1'b1;
    power_up();
    send_tiles(0, num_tiles - 1);

    // two cycles, in tile 1
    while (src_next < tile_first_beat[1] + 40) @(posedge clk);
    core_reset(2);

    // three cycles, with the banks held and the source stalled
    while (src_next < tile_first_beat[2] + 20) @(posedge clk);
    bank_hold = 4'hF;
    wait_source_stalled();
    core_reset(3);
    bank_hold = '0;

    // twenty cycles, just after the first beat of tile 4
    while (src_next < tile_first_beat[4] + 1) @(posedge clk);
    core_reset(20);

    // two cycles as a tile ends
    while (src_next < tile_first_beat[5] - 1) @(posedge clk);
    core_reset(2);
    wait_done();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Main

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("[%0t] run %s, clk period %0.4f ns", $time, test_name, period_ns);

    case (test_name)
      "workload":   run_workload();
      "merge":      run_case("merge", 1, 1, 1'b1);
      "range":      run_case("range", 1, 1, 1'b1);
      "partial":    run_case("partial", 1, 2, 1'b1);
      "static":     run_case("static", 1, 1, 1'b1);
      "stalls":     run_stalls();
      "credits":    run_credits();
      "backlog":    run_backlog();
      "core_reset": run_core_reset();
      default:      fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
