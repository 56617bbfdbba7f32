// Bank partition testbench

`timescale 1ns/1ps

module vxp_bank_tb;

  import vxp_pkg::*;

  // link sizes
  localparam int DIST_CREDITS  = 16;
  localparam int DRAIN_CREDITS = 2;
  localparam int DRAIN_QUEUE   = 4;
  localparam int CLEAR_WORDS   = 256;
  localparam int BEAT_W        = SLOTS + DRN_W;

  // run limits
  localparam int  WATCHDOG_CYCLES = 20000;
  localparam int  RUN_CYCLES      = 400000;
  localparam int  ERROR_LIMIT     = 10;
  localparam int  SETTLE_CYCLES   = 64;

  // pins
  real               period_ns = 0.9804;
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              dist_valid = 1'b0;
  logic [DIST_W-1:0] dist_data = '0;
  logic              dist_ready;
  logic              drn_valid;
  logic [DRN_W-1:0]  drn_data;
  logic [SLOTS-1:0]  drn_mask;
  logic              drn_ready = 1'b0;
  logic              seq_swap = 1'b0;
  logic              seq_ready;
  logic              seq_cleared;
  logic              cnt_overflow;
  logic              scan_en = 1'b0;
  logic [1:0]        scan_in = '0;
  logic [1:0]        scan_out;

  vxp_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .dist_valid   (dist_valid),
    .dist_data    (dist_data),
    .dist_ready   (dist_ready),
    .drn_valid    (drn_valid),
    .drn_data     (drn_data),
    .drn_mask     (drn_mask),
    .drn_ready    (drn_ready),
    .seq_swap     (seq_swap),
    .seq_ready    (seq_ready),
    .seq_cleared  (seq_cleared),
    .cnt_overflow (cnt_overflow),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------------------------------
  // Run state

  string  test_name = "";
  int     errors = 0;
  longint cycle = 0;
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
    $display("[%0t] cycle %0d ERROR %s", $time, cycle, message);
    if (errors == 1) $display("BENCH FAIL");
    $error("%s", message);
    if (errors >= ERROR_LIMIT) finish_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Reference of the partition
  //
  // The reference is stepped at each falling edge with the inputs that the next rising edge
  // samples, and gives the outputs of the cycle after that edge.

  // reset entry
  bit reset_entry_n = 1'b0;
  bit reset_units = 1'b0;
  bit known = 1'b0;

  // input FIFO and fill engine
  logic [DIST_W-1:0] fifo [$];
  bit                push_pending = 1'b0;
  logic [DIST_W-1:0] push_beat = '0;
  bit                take_blocked = 1'b0;
  bit                close_pending = 1'b0;
  bit                held_valid = 1'b0;
  int                held_address = 0;
  logic [2:0]        overflow_due = '0;
  int                fill_points = 0;

  // buffer state
  int clear_count = 0;
  bit cleared = 1'b0;
  bit fill_open = 1'b0;
  bit swap_taken = 1'b0;
  bit fill_buffer = 1'b0;

  // voxel words of both buffers
  int               word_count  [2][BANK_WORDS];
  logic [REC_W-1:0] word_record [2][BANK_WORDS][SLOTS];

  // drain
  int                drain_position = BANK_WORDS;
  bit                drain_writing = 1'b0;
  bit                drain_loaded = 1'b0;
  logic [BEAT_W-1:0] writing_beat = '0;
  logic [BEAT_W-1:0] loaded_beat = '0;
  logic [BEAT_W-1:0] drain_queue [$];
  int                booked = 0;
  int                credits = DRAIN_CREDITS;
  bit                credit_back = 1'b0;
  int                drain_sent = 0;

  // expected outputs
  bit               expected_dist_ready = 1'b0;
  bit               expected_drn_valid = 1'b0;
  logic [DRN_W-1:0] expected_drn_data = '0;
  logic [SLOTS-1:0] expected_drn_mask = '0;
  bit               data_known = 1'b0;
  bit               expected_seq_ready = 1'b0;
  bit               expected_seq_cleared = 1'b0;
  bit               expected_cnt_overflow = 1'b0;

  // tallies since the last reset, and over the run
  int tiles_closed = 0;
  int tiles_drained = 0;
  int total_drained = 0;
  int total_points = 0;
  int total_overflows = 0;
  int total_beats = 0;
  int total_resets = 0;

  // form the drain beat of one voxel word
  function automatic logic [BEAT_W-1:0] voxel_beat(int count, logic [REC_W-1:0] records [SLOTS]);
    logic [SLOTS-1:0] mask = '0;
    logic [DRN_W-1:0] data = '0;
    int mean [3];
    for (int axis = 0; axis < 3; axis++) begin
      int sum = 0;
      for (int slot = 0; slot < count; slot++) sum += int'(records[slot][axis * LOCAL_W +: LOCAL_W]);
      mean[axis] = (count == 0) ? 0 : (sum + count / 2) / count;
    end
    for (int slot = 0; slot < count; slot++) begin
      logic [SLOT_W-1:0] field = '0;
      field[REC_W-1:0] = records[slot];
      for (int axis = 0; axis < 3; axis++) begin
        field[REC_W + axis * OFFSET_W +: OFFSET_W] =
          OFFSET_W'(int'(records[slot][axis * LOCAL_W +: LOCAL_W]) - mean[axis]);
      end
      data[slot * SLOT_W +: SLOT_W] = field;
      mask[slot] = 1'b1;
    end
    return {mask, data};
  endfunction

  task automatic clear_buffers();
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int word = 0; word < BANK_WORDS; word++) begin
        word_count[buffer][word] = 0;
        for (int slot = 0; slot < SLOTS; slot++) word_record[buffer][word][slot] = '0;
      end
    end
  endtask

  task automatic reset_reference();
    fifo.delete();
    push_pending = 1'b0;
    take_blocked = 1'b0;
    close_pending = 1'b0;
    held_valid = 1'b0;
    overflow_due = '0;
    fill_points = 0;
    clear_count = 0;
    cleared = 1'b0;
    fill_open = 1'b0;
    swap_taken = 1'b0;
    fill_buffer = 1'b0;
    clear_buffers();
    drain_position = BANK_WORDS;
    drain_writing = 1'b0;
    drain_loaded = 1'b0;
    drain_queue.delete();
    booked = 0;
    credits = DRAIN_CREDITS;
    credit_back = 1'b0;
    drain_sent = 0;
    expected_dist_ready = 1'b0;
    expected_drn_valid = 1'b0;
    expected_seq_ready = 1'b0;
    expected_seq_cleared = 1'b0;
    expected_cnt_overflow = 1'b0;
    tiles_closed = 0;
    tiles_drained = 0;
  endtask

  // step the reference over one rising edge with the inputs now driven
  task automatic reference_edge();
    bit               unit_reset = reset_units;
    bit               take;
    logic [DIST_W-1:0] head;
    bit               head_end;
    int               head_address;
    bit               same_voxel;
    bit               reading;
    bit               send;
    bit               idle;
    int               drain_from;
    bit               was_cleared;

    reset_units = !reset_entry_n;
    reset_entry_n = rst_n;

    // drn_data and drn_mask have no reset, so the last beat stays on them across a reset
    if (unit_reset) begin
      reset_reference();
      known = 1'b1;
      return;
    end

    // decisions of the cycle that this edge ends
    take = fifo.size() != 0 && fill_open && !take_blocked;
    head = take ? fifo[0] : '0;
    head_end = head[DIST_EOT];
    head_address = int'(head[REC_W +: ADDR_W]);
    same_voxel = held_valid && head_address == held_address;
    reading = drain_position < BANK_WORDS && !drain_writing && booked != DRAIN_QUEUE;
    send = drain_queue.size() != 0 && (credits != 0 || credit_back);
    idle = drain_position == BANK_WORDS && !drain_loaded;
    drain_from = fill_buffer ? 0 : 1;
    was_cleared = cleared;

    // registered outputs
    expected_dist_ready = take;
    expected_drn_valid = send;
    if (send) begin
      {expected_drn_mask, expected_drn_data} = drain_queue[0];
      data_known = 1'b1;
    end
    expected_seq_ready = cleared && !fill_open && idle && !swap_taken;
    expected_cnt_overflow = overflow_due[0];
    overflow_due = overflow_due >> 1;

    // fill engine
    if (take) begin
      void'(fifo.pop_front());
      if (head_end) begin
        held_valid = 1'b0;
        tiles_closed++;
        fill_points = 0;
      end else begin
        held_valid = 1'b1;
        held_address = head_address;
        fill_points++;
        total_points++;
        if (word_count[fill_buffer][head_address] == SLOTS) begin
          overflow_due[same_voxel ? 0 : 1] = 1'b1;
          total_overflows++;
        end else begin
          word_record[fill_buffer][head_address][word_count[fill_buffer][head_address]] = head[REC_W-1:0];
          word_count[fill_buffer][head_address]++;
        end
      end
    end

    // buffer state, with the close of the previous cycle's end of tile
    if (!was_cleared && clear_count == CLEAR_WORDS - 1) begin
      cleared = 1'b1;
      fill_open = 1'b1;
    end else if (swap_taken) begin
      fill_buffer = !fill_buffer;
      fill_open = 1'b1;
    end else if (close_pending) begin
      fill_open = 1'b0;
    end
    if (!was_cleared) clear_count = (clear_count + 1) % CLEAR_WORDS;
    expected_seq_cleared = cleared;
    take_blocked = take && (head_end || !same_voxel);
    close_pending = take && head_end;

    // input FIFO
    if (push_pending) fifo.push_back(push_beat);
    push_pending = dist_valid;
    push_beat = dist_data;

    // drain queue and credits
    if (drain_loaded) drain_queue.push_back(loaded_beat);
    if (send) begin
      void'(drain_queue.pop_front());
      drain_sent++;
      total_beats++;
      if (drain_sent == BANK_WORDS) begin
        drain_sent = 0;
        tiles_drained++;
        total_drained++;
        $display("[%0t] cycle %0d tile drained, %0d since reset, %0d in all", $time, cycle,
                 tiles_drained, total_drained);
      end
    end
    booked = booked + int'(reading) - int'(send);
    credits = credits + int'(credit_back) - int'(send);
    credit_back = drn_ready;

    // drain reads, one word every second cycle, and writes it back as zero
    loaded_beat = writing_beat;
    drain_loaded = drain_writing;
    if (reading) begin
      writing_beat = voxel_beat(word_count[drain_from][drain_position], word_record[drain_from][drain_position]);
      word_count[drain_from][drain_position] = 0;
      for (int slot = 0; slot < SLOTS; slot++) word_record[drain_from][drain_position][slot] = '0;
    end
    if (swap_taken) begin
      drain_position = 0;
    end else if (drain_writing) begin
      drain_position++;
    end
    drain_writing = reading;
    swap_taken = seq_swap;

    if (drain_queue.size() > DRAIN_QUEUE) fail("reference: drain queue overrun");
  endtask

  // compare every output with the reference in the current cycle
  task automatic check_outputs();
    if (!known) return;
    if (dist_ready !== expected_dist_ready) fail($sformatf("dist_ready %b, expected %b", dist_ready, expected_dist_ready));
    if (drn_valid !== expected_drn_valid) fail($sformatf("drn_valid %b, expected %b", drn_valid, expected_drn_valid));
    if (seq_ready !== expected_seq_ready) fail($sformatf("seq_ready %b, expected %b", seq_ready, expected_seq_ready));
    if (seq_cleared !== expected_seq_cleared) begin
      fail($sformatf("seq_cleared %b, expected %b", seq_cleared, expected_seq_cleared));
    end
    if (cnt_overflow !== expected_cnt_overflow) begin
      fail($sformatf("cnt_overflow %b, expected %b", cnt_overflow, expected_cnt_overflow));
    end
    if (data_known && (drn_mask !== expected_drn_mask || drn_data !== expected_drn_data)) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (drn_mask[slot] !== expected_drn_mask[slot] || drn_data[slot * SLOT_W +: SLOT_W] !== expected_drn_data[slot * SLOT_W +: SLOT_W]) begin
          fail($sformatf("drain beat %0d slot %0d (drn_valid %b): mask %b data %h, expected %b %h",
                         drain_sent, slot, drn_valid, drn_mask[slot],
                         drn_data[slot * SLOT_W +: SLOT_W], expected_drn_mask[slot],
                         expected_drn_data[slot * SLOT_W +: SLOT_W]));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Stimulus

  // run settings
  int tiles_to_send = 8;
  int tile_kind = 0;
  int max_points = 200;
  int source_mode = 0;
  int sink_mode = 0;
  int swap_delay_max = 4;

  // point source, acting as the distributor
  logic [DIST_W-1:0] source [$];
  int tiles_made = 0;
  int source_credits = DIST_CREDITS;
  int source_gap = 0;

  // merge level one
  int sink_held = 0;
  int sink_gap = 0;
  int sink_stall = 0;
  bit sink_stall_armed = 1'b0;

  // sequencer
  bit swap_wait = 1'b0;
  int swap_delay = 0;
  int ready_cycles = 0;

  // resets: a kind and a value for each, taken in order
  localparam int RESET_CLEAR = 0;
  localparam int RESET_FILL  = 1;
  localparam int RESET_READY = 2;
  localparam int RESET_DRAIN = 3;
  int reset_kind [$];
  int reset_value [$];
  int reset_low_left = 4;
  int since_release = 1000;
  bit probe_low = 1'b0;
  bit probe_high = 1'b0;
  bit in_reset = 1'b1;

  function automatic logic [REC_W-1:0] random_record();
    return REC_W'({$urandom(), $urandom()});
  endfunction

  function automatic logic [DIST_W-1:0] point_beat(int address, logic [REC_W-1:0] record);
    return {1'b0, ADDR_W'(address), record};
  endfunction

  // the record and address of an end-of-tile beat carry no meaning
  function automatic logic [DIST_W-1:0] end_beat();
    return {1'b1, ADDR_W'($urandom()), random_record()};
  endfunction

  // add one tile to the source
  task automatic make_tile();
    int points;
    int pool [$];
    int address;
    case (tile_kind)
      // random points over a pool of a few to many voxels
      0: begin
        points = $urandom_range(max_points, 0);
        repeat ($urandom_range(3, 0) == 0 ? $urandom_range(4, 1) : $urandom_range(BANK_WORDS, 1)) begin
          pool.push_back($urandom_range(BANK_WORDS - 1, 0));
        end
        address = pool[0];
        repeat (points) begin
          if ($urandom_range(2, 0) != 0) address = pool[$urandom_range(pool.size() - 1, 0)];
          source.push_back(point_beat(address, random_record()));
        end
      end
      // runs to one voxel, returns to the voxel before, one-point and empty tiles
      1: begin
        points = 0;
        case ($urandom_range(3, 0))
          0: points = 0;
          1: points = 1;
          default: points = $urandom_range(max_points, 2);
        endcase
        address = $urandom_range(BANK_WORDS - 1, 0);
        pool.push_back(address);
        while (points > 0) begin
          int run = $urandom_range(9, 1);
          if (run > points) run = points;
          case ($urandom_range(2, 0))
            0: address = pool[$urandom_range(pool.size() - 1, 0)];
            1: address = $urandom_range(BANK_WORDS - 1, 0);
            default: address = (address + 1) % BANK_WORDS;
          endcase
          pool.push_back(address);
          repeat (run) source.push_back(point_beat(address, random_record()));
          points -= run;
        end
      end
      // every word of the buffer, full and overflowing
      default: begin
        for (int pass = 0; pass < SLOTS + 1; pass++) begin
          for (int word = 0; word < BANK_WORDS; word++) begin
            address = (pass % 2 == 0) ? word : BANK_WORDS - 1 - word;
            source.push_back(point_beat(address, random_record()));
            if ($urandom_range(7, 0) == 0) source.push_back(point_beat(address, random_record()));
          end
        end
      end
    endcase
    source.push_back(end_beat());
    tiles_made++;
  endtask

  // apply a reset when the next one's condition holds
  function automatic bit reset_due();
    if (reset_kind.size() == 0 || in_reset || !known) return 1'b0;
    case (reset_kind[0])
      RESET_CLEAR: return !expected_seq_cleared && since_release == reset_value[0];
      RESET_FILL:  return fill_open && fill_points >= reset_value[0];
      RESET_READY: return ready_cycles > reset_value[0];
      default:     return drain_sent >= reset_value[0] && (drain_position < BANK_WORDS || drain_queue.size() != 0);
    endcase
  endfunction

  task automatic drive_probes(bit enable);
    dist_valid = enable;
    dist_data = end_beat();
    drn_ready = enable;
    seq_swap = enable;
  endtask

  // drive the inputs that the next rising edge samples
  task automatic drive_inputs();
    string names [4] = '{"clear", "fill", "ready", "drain"};

    since_release++;
    if (seq_ready === 1'b1) ready_cycles++;
    else ready_cycles = 0;

    // reset sequence, with the inputs raised at edges that the bank must ignore
    if (reset_due()) begin
      $display("[%0t] cycle %0d reset at %s %0d", $time, cycle, names[reset_kind[0]], reset_value[0]);
      void'(reset_kind.pop_front());
      void'(reset_value.pop_front());
      in_reset = 1'b1;
      total_resets++;
      reset_low_left = $urandom_range(5, 1);
      probe_low = $urandom_range(1, 0) == 1;
      probe_high = 1'b1;
      rst_n = 1'b0;
      drive_probes(1'b0);
      return;
    end
    if (in_reset) begin
      drive_probes(probe_low);
      probe_low = 1'b0;
      reset_low_left--;
      if (reset_low_left == 0) begin
        rst_n = 1'b1;
        in_reset = 1'b0;
        since_release = -1;
        source_credits = DIST_CREDITS;
        sink_held = 0;
        sink_stall_armed = 1'b1;
        swap_wait = 1'b0;
      end
      return;
    end
    if (since_release == 0) begin
      drive_probes(probe_high);
      probe_high = 1'b0;
      return;
    end

    // source
    if (dist_ready === 1'b1) source_credits++;
    if (source.size() == 0 && (tiles_made < tiles_to_send || reset_kind.size() != 0)) make_tile();
    dist_valid = 1'b0;
    dist_data = {end_beat()};
    if (source_gap > 0) begin
      source_gap--;
    end else if (source.size() != 0 && source_credits > 0) begin
      dist_valid = 1'b1;
      dist_data = source.pop_front();
      source_credits--;
      progress_cycle = cycle;
      case (source_mode)
        1: source_gap = ($urandom_range(3, 0) == 0) ? $urandom_range(3, 1) : 0;
        2: source_gap = ($urandom_range(199, 0) == 0) ? $urandom_range(400, 100) :
                        ($urandom_range(7, 0) == 0) ? $urandom_range(4, 1) : 0;
        default: source_gap = 0;
      endcase
    end

    // merge level one takes each beat and returns its credit
    if (drn_valid === 1'b1) begin
      sink_held++;
      progress_cycle = cycle;
      if (sink_held > DRAIN_CREDITS) fail($sformatf("drain beat without a credit, %0d held", sink_held));
      if (sink_stall_armed) begin
        sink_stall_armed = 1'b0;
        sink_stall = $urandom_range(60, 20);
      end
    end
    drn_ready = 1'b0;
    if (sink_stall > 0) begin
      sink_stall--;
    end else if (sink_gap > 0) begin
      sink_gap--;
    end else if (sink_held > 0) begin
      drn_ready = 1'b1;
      sink_held--;
      case (sink_mode)
        1: sink_gap = ($urandom_range(2, 0) == 0) ? $urandom_range(6, 1) : 0;
        2: begin
          sink_gap = ($urandom_range(3, 0) == 0) ? $urandom_range(5, 1) : 0;
          if ($urandom_range(299, 0) == 0) sink_stall = $urandom_range(700, 100);
        end
        default: sink_gap = 0;
      endcase
    end

    // sequencer, one swap for each rise of seq_ready
    seq_swap = 1'b0;
    if (seq_ready !== 1'b1) begin
      swap_wait = 1'b0;
    end else if (!swap_wait && !(reset_kind.size() != 0 && reset_kind[0] == RESET_READY)) begin
      if (swap_delay > 0) begin
        swap_delay--;
      end else begin
        seq_swap = 1'b1;
        swap_wait = 1'b1;
        swap_delay = $urandom_range(swap_delay_max, 0);
      end
    end
  endtask

  // the run ends once every tile sent has been drained and every credit is back
  function automatic bit run_done();
    return tiles_made >= tiles_to_send && source.size() == 0 && reset_kind.size() == 0 && !in_reset
           && since_release > 1 && fifo.size() == 0 && !push_pending && tiles_closed == tiles_drained
           && drain_position == BANK_WORDS && !drain_writing && !drain_loaded && drain_queue.size() == 0
           && sink_held == 0 && credits == DRAIN_CREDITS && !credit_back && fill_open && !expected_drn_valid;
  endfunction

  int settle = 0;

  // Seed this process's own generator too, because a simulator may give every process its own.
  always @(negedge clk) begin
    int seed;
    if (cycle == 0 && $value$plusargs("seed=%d", seed)) void'($urandom(seed));
    cycle++;
    check_outputs();
    drive_inputs();
    reference_edge();

    if (run_done()) begin
      settle++;
      if (settle == SETTLE_CYCLES) begin
        if (total_drained == 0) fail("no tile was drained");
        $display("[%0t] %0d tiles drained, %0d beats, %0d points, %0d overflows, %0d resets", $time,
                 total_drained, total_beats, total_points, total_overflows, total_resets);
        finish_run();
      end
    end else begin
      settle = 0;
    end

    if (cycle - progress_cycle > longint'(WATCHDOG_CYCLES)) begin
      fail($sformatf("watchdog: no beat on either link for %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
    if (cycle > longint'(RUN_CYCLES)) begin
      fail($sformatf("watchdog: run still going after %0d cycles", RUN_CYCLES));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Runs

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "fill";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    case (test_name)
      "fill": begin
        tiles_to_send = 10;
        tile_kind = 0;
        max_points = 300;
        source_mode = 1;
        sink_mode = 0;
        swap_delay_max = 3;
      end
      "voxel": begin
        tiles_to_send = 12;
        tile_kind = 1;
        max_points = 120;
        source_mode = 0;
        sink_mode = 1;
        swap_delay_max = 8;
      end
      "full": begin
        tiles_to_send = 3;
        tile_kind = 2;
        source_mode = 1;
        sink_mode = 1;
        swap_delay_max = 2;
      end
      "stalls": begin
        tiles_to_send = 8;
        tile_kind = 0;
        max_points = 600;
        source_mode = 2;
        sink_mode = 2;
        swap_delay_max = 300;
      end
      "reset": begin
        tiles_to_send = 10;
        tile_kind = 0;
        max_points = 200;
        source_mode = 1;
        sink_mode = 2;
        swap_delay_max = 6;
        reset_kind = '{RESET_CLEAR, RESET_READY, RESET_FILL, RESET_DRAIN, RESET_READY, RESET_DRAIN,
                       RESET_CLEAR, RESET_FILL};
        reset_value = '{$urandom_range(CLEAR_WORDS - 1, 0), $urandom_range(4, 0), $urandom_range(40, 0),
                        $urandom_range(BANK_WORDS - 1, 0), $urandom_range(30, 0), $urandom_range(8, 0),
                        CLEAR_WORDS - 1, 0};
      end
      default: begin
        fail($sformatf("no run named %s", test_name));
        finish_run();
      end
    endcase
    $display("[%0t] run %s, clk period %0.4f ns, %0d tiles", $time, test_name, period_ns, tiles_to_send);
  end

endmodule
