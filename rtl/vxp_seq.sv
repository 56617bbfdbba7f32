// Tile sequencer

module vxp_seq
  import vxp_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // configuration queue
  input  logic                push,
  input  logic [CFG_W-1:0]    push_config,
  output logic [2:0]          level,
  output logic                full,

  // tile starts
  input  logic                start,
  output logic                cfg_avail,
  output logic                cfg_valid,
  output logic [ORIGIN_W-1:0] cfg_origin,
  output logic [SHIFTS_W-1:0] cfg_shift,

  // bank buffers
  output logic [3:0]          seq_swap,
  input  logic [3:0]          seq_ready,
  input  logic [3:0]          seq_cleared,
  output logic                banks_cleared
);

  localparam int DEPTH = 4;
  localparam logic [2:0] SWAP_HOLD = 3'd6;

  logic [DEPTH-1:0][CFG_W-1:0] queue;
  logic [1:0]                  write_ptr;
  logic [1:0]                  read_ptr;
  logic                        pop;
  logic [CFG_W-1:0]            current;
  logic                        current_valid;
  logic                        current_clk;
  logic [3:0]                  ready_q;
  logic [3:0]                  cleared_q;
  logic [2:0]                  swap_hold;
  logic                        swap;

  // queue entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [CFG_W-1:0] stored;

    vxp_clock_gate u_cg (
      .clk         (clk),
      .enable      (push & (write_ptr == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_config;
    end

    assign queue[index] = stored;
  end

  assign full = (level == 3'(DEPTH));
  assign pop = start & (level != 3'd0);
  assign cfg_avail = (level != 3'd0) | (current_valid & current[CFG_W-1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      level <= 3'd0;
      current_valid <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 2'(push);
      read_ptr <= read_ptr + 2'(pop);
      level <= level + 3'(push) - 3'(pop);
      if (pop) begin
        current_valid <= 1'b1;
      end
      cfg_valid <= start;
    end
  end

  // keep the current configuration, which also drives cfg_origin and cfg_shift
  vxp_clock_gate u_current_cg (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= queue[read_ptr];
  end

  assign cfg_origin = current[ORIGIN_W-1:0];
  assign cfg_shift = current[ORIGIN_W +: SHIFTS_W];

  // swap all banks together
  assign banks_cleared = &cleared_q;
  assign swap = (&ready_q) & (swap_hold == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 4'd0;
      cleared_q <= 4'd0;
      seq_swap <= 4'd0;
      swap_hold <= 3'd0;
    end else begin
      ready_q <= seq_ready;
      cleared_q <= seq_cleared;
      seq_swap <= {4{swap}};
      if (swap) begin
        swap_hold <= SWAP_HOLD;
      end else if (swap_hold != 3'd0) begin
        swap_hold <= swap_hold - 3'd1;
      end
    end
  end

endmodule
