// Merge level one

module vxp_merge_pair
  import vxp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // drain beats of the two banks
  input  logic [1:0]            drn_valid,
  input  logic [1:0][DRN_W-1:0] drn_data,
  input  logic [1:0][SLOTS-1:0] drn_mask,
  output logic [1:0]            drn_ready,

  // pair stream to level two
  output logic                  pair_valid,
  output logic [DRN_W+SLOTS-1:0] pair_beat,
  input  logic                  pair_credit
);

  localparam int BEAT_W = DRN_W + SLOTS;
  localparam int HALF_W = BEAT_W / 2;
  localparam logic [1:0] CREDITS = 2'd2;

  logic [1:0][BEAT_W-1:0]      beat_in;
  logic [1:0][1:0][BEAT_W-1:0] buffer;
  logic [1:0]                  write_ptr;
  logic [1:0]                  read_ptr;
  logic [1:0][1:0]             fill;
  logic [1:0]                  taken;
  logic                        turn;
  logic [1:0]                  credits;
  logic                        send;
  logic [BEAT_W-1:0]           head;

  // input buffers, two beats for each bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign beat_in[bank] = {drn_mask[bank], drn_data[bank]};

    for (genvar index = 0; index < 2; index++) begin : g_entry
      for (genvar half = 0; half < 2; half++) begin : g_half
        logic              half_clk;
        logic [HALF_W-1:0] stored;

        vxp_clock_gate u_cg (
          .clk         (clk),
          .enable      (drn_valid[bank] & (write_ptr[bank] == 1'(index))),
          .test_enable (scan_en),
          .gated_clk   (half_clk)
        );

        always_ff @(posedge half_clk) begin
          stored <= beat_in[bank][half*HALF_W +: HALF_W];
        end

        assign buffer[bank][index][half*HALF_W +: HALF_W] = stored;
      end
    end
  end

  // alternate the banks strictly
  assign head = buffer[turn][read_ptr[turn]];

  // Spend a returning credit in the cycle it arrives. Two credits then cover the round trip to
  // level two with one cycle to spare, which absorbs a bank beat that comes a cycle late.
  assign send = (fill[turn] != 2'd0) & ((credits != 2'd0) | pair_credit);
  assign taken = {send & turn, send & ~turn};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      fill <= '0;
      drn_ready <= 2'd0;
      turn <= 1'b0;
      credits <= CREDITS;
      pair_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr ^ drn_valid;
      read_ptr <= read_ptr ^ taken;
      for (int bank = 0; bank < 2; bank++) begin
        fill[bank] <= fill[bank] + 2'(drn_valid[bank]) - 2'(taken[bank]);
      end
      drn_ready <= taken;
      turn <= turn ^ send;
      credits <= credits + 2'(pair_credit) - 2'(send);
      pair_valid <= send;
    end
  end

  // pair stream register
  for (genvar half = 0; half < 2; half++) begin : g_out
    logic              out_clk;
    logic [HALF_W-1:0] stored;

    vxp_clock_gate u_cg (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      stored <= head[half*HALF_W +: HALF_W];
    end

    assign pair_beat[half*HALF_W +: HALF_W] = stored;
  end

endmodule
