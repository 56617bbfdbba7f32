// Drain merge and voxel output register

module vxp_merge
  import vxp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // drain beats of the four banks
  input  logic [3:0]            drn_valid,
  input  logic [3:0][DRN_W-1:0] drn_data,
  input  logic [3:0][SLOTS-1:0] drn_mask,
  output logic [3:0]            drn_ready,

  // voxel pins
  input  logic                  vx_taken,
  output logic                  vx_valid,
  output logic [DRN_W-1:0]      vx_data,
  output logic [SLOTS-1:0]      vx_mask,
  output logic                  vx_last
);

  localparam int BEAT_W = DRN_W + SLOTS;
  localparam int HALF_W = BEAT_W / 2;
  localparam int OUT_W = BEAT_W + 1;

  logic [1:0]                  pair_valid;
  logic [1:0][BEAT_W-1:0]      pair_beat;
  logic [1:0]                  pair_credit;
  logic [1:0][1:0][BEAT_W-1:0] side_buffer;
  logic [1:0]                  write_ptr;
  logic [1:0]                  read_ptr;
  logic [1:0][1:0]             fill;
  logic [1:0]                  phase;
  logic                        side;
  logic [1:0]                  popped;
  logic                        pop;
  logic [KEY_W-1:0]            beat_count;
  logic [OUT_W-1:0]            up_beat;
  logic [OUT_W-1:0]            main_beat;
  logic [OUT_W-1:0]            skid_beat;
  logic                        skid_valid;
  logic                        main_load;
  logic                        skid_load;

  // merge each bank pair
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    vxp_merge_pair u_pair (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .drn_valid   (drn_valid[2*pair +: 2]),
      .drn_data    (drn_data[2*pair +: 2]),
      .drn_mask    (drn_mask[2*pair +: 2]),
      .drn_ready   (drn_ready[2*pair +: 2]),
      .pair_valid  (pair_valid[pair]),
      .pair_beat   (pair_beat[pair]),
      .pair_credit (pair_credit[pair])
    );
  end

  // level two buffers, two beats for each pair
  for (genvar pair = 0; pair < 2; pair++) begin : g_side
    for (genvar index = 0; index < 2; index++) begin : g_entry
      for (genvar half = 0; half < 2; half++) begin : g_half
        logic              half_clk;
        logic [HALF_W-1:0] stored;

        vxp_clock_gate u_cg (
          .clk         (clk),
          .enable      (pair_valid[pair] & (write_ptr[pair] == 1'(index))),
          .test_enable (scan_en),
          .gated_clk   (half_clk)
        );

        always_ff @(posedge half_clk) begin
          stored <= pair_beat[pair][half*HALF_W +: HALF_W];
        end

        assign side_buffer[pair][index][half*HALF_W +: HALF_W] = stored;
      end
    end
  end

  // take two beats from each pair in turn
  assign side = phase[1];
  assign pop = (fill[side] != 2'd0) & ~skid_valid;
  assign popped = {pop & side, pop & ~side};
  assign up_beat = {&beat_count, side_buffer[side][read_ptr[side]]};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      fill <= '0;
      phase <= 2'd0;
      pair_credit <= 2'd0;
      beat_count <= '0;
    end else begin
      write_ptr <= write_ptr ^ pair_valid;
      read_ptr <= read_ptr ^ popped;
      for (int pair = 0; pair < 2; pair++) begin
        fill[pair] <= fill[pair] + 2'(pair_valid[pair]) - 2'(popped[pair]);
      end
      phase <= phase + 2'(pop);
      pair_credit <= popped;
      beat_count <= beat_count + KEY_W'(pop);
    end
  end

  // skid register at the pins
  assign main_load = (~vx_valid | vx_taken) & (skid_valid | pop);
  assign skid_load = pop & vx_valid & ~vx_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      vx_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      vx_valid <= skid_valid | pop | (vx_valid & ~vx_taken);
      skid_valid <= skid_valid ? ~vx_taken : skid_load;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_out
    localparam int LSB = half * HALF_W;
    localparam int WIDTH = half == 0 ? HALF_W : OUT_W - HALF_W;

    logic             main_clk;
    logic             skid_clk;
    logic [WIDTH-1:0] main_part;
    logic [WIDTH-1:0] skid_part;

    vxp_clock_gate u_main_cg (
      .clk         (clk),
      .enable      (main_load),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    vxp_clock_gate u_skid_cg (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge main_clk) begin
      main_part <= skid_valid ? skid_beat[LSB +: WIDTH] : up_beat[LSB +: WIDTH];
    end

    always_ff @(posedge skid_clk) begin
      skid_part <= up_beat[LSB +: WIDTH];
    end

    assign main_beat[LSB +: WIDTH] = main_part;
    assign skid_beat[LSB +: WIDTH] = skid_part;
  end

  assign vx_data = main_beat[DRN_W-1:0];
  assign vx_mask = main_beat[DRN_W +: SLOTS];
  // Qualify the last flag with valid, because the output register has no reset and the flag
  // must be known from reset on.
  assign vx_last = main_beat[BEAT_W] & vx_valid;

endmodule
