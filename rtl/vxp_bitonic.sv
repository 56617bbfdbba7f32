// Bitonic tag network

module vxp_bitonic
  import vxp_pkg::*;
#(
  parameter int SORT_W = 16,
  parameter int INFO_W = 3,
  localparam int INDEX_W = $clog2(SORT_W),
  localparam int TAG_W = 1 + KEY_W + INDEX_W
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // unsorted batch
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [SORT_W*TAG_W-1:0] in_tags,
  input  logic [INFO_W-1:0]       in_info,

  // sorted batch
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [SORT_W*TAG_W-1:0] out_tags,
  output logic [INFO_W-1:0]       out_info
);

  localparam int LEVELS = $clog2(SORT_W);
  localparam int STAGES = LEVELS * (LEVELS + 1) / 2;
  localparam int RANKS = (STAGES + 1) / 2;
  localparam int GROUP_LANES = 4;
  localparam int GROUPS = SORT_W / GROUP_LANES;

  // find the merge level of a stage, 1 for the first
  function automatic int merge_level(int stage);
    int level;
    level = 1;
    while (level * (level + 1) / 2 <= stage) begin
      level = level + 1;
    end
    return level;
  endfunction

  // order by valid first, then key, then arrival index
  // decide by the valid bits alone where they differ, so that keys left unwritten since reset
  // cannot turn a simulation's valid lanes unknown
  function automatic logic tag_before(logic [TAG_W-1:0] first, logic [TAG_W-1:0] second);
    return (first[TAG_W-1] != second[TAG_W-1]) ? first[TAG_W-1] : first[TAG_W-2:0] < second[TAG_W-2:0];
  endfunction

  logic             take;
  logic [RANKS-1:0] rank_valid;
  logic [RANKS-1:0] rank_load;

  assign in_ready = !(|rank_valid);
  assign take = in_valid && in_ready;
  assign rank_load = {rank_valid[RANKS-2:0], take};

  // move the batch down a rank per cycle and hold it in the last
  always_ff @(posedge clk) begin
    if (rst) begin
      rank_valid <= '0;
    end else begin
      rank_valid <= rank_load;
      if (rank_valid[RANKS-1] && !out_ready) begin
        rank_valid[RANKS-1] <= 1'b1;
      end
    end
  end

  assign out_valid = rank_valid[RANKS-1];

  // keep the side information of the batch
  always_ff @(posedge clk) begin
    if (rst) begin
      out_info <= '0;
    end else if (take) begin
      out_info <= in_info;
    end
  end

  // build the compare-exchange stages
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int LEVEL = merge_level(s);
    localparam int STEP = s - LEVEL * (LEVEL - 1) / 2;
    localparam int SPAN = 1 << (LEVEL - 1 - STEP);
    localparam int BLOCK = 1 << LEVEL;
    localparam int RANK = s / 2;

    logic [TAG_W-1:0] lane_in  [SORT_W];
    logic [TAG_W-1:0] lane_out [SORT_W];

    // select the stage input
    for (genvar i = 0; i < SORT_W; i++) begin : g_source
      if (s == 0) begin : g_batch
        assign lane_in[i] = in_tags[i*TAG_W +: TAG_W];
      end else if (s % 2 == 0) begin : g_registered
        assign lane_in[i] = g_stage[s-1].g_rank.lane_q[i];
      end else begin : g_direct
        assign lane_in[i] = g_stage[s-1].lane_out[i];
      end
    end

    // exchange pairs that are out of order for their block
    for (genvar i = 0; i < SORT_W; i++) begin : g_pair
      if ((i & SPAN) == 0) begin : g_exchange
        logic swap;

        if ((i & BLOCK) == 0) begin : g_ascending
          assign swap = tag_before(lane_in[i+SPAN], lane_in[i]);
        end else begin : g_descending
          assign swap = tag_before(lane_in[i], lane_in[i+SPAN]);
        end

        assign lane_out[i] = swap ? lane_in[i+SPAN] : lane_in[i];
        assign lane_out[i+SPAN] = swap ? lane_in[i] : lane_in[i+SPAN];
      end
    end

    // register rank after every second stage and after the last
    if (s % 2 == 1 || s == STAGES - 1) begin : g_rank
      // a lane only holds indices of its own block so far, so the upper index bits follow from
      // the lane number and are not stored
      localparam int FIXED = INDEX_W > LEVEL ? INDEX_W - LEVEL : 0;
      localparam int LOW_W = INDEX_W - FIXED;
      localparam int HELD_W = TAG_W - FIXED;

      logic [TAG_W-1:0] lane_q [SORT_W];

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic                          group_clk;
        logic [GROUP_LANES*HELD_W-1:0] group_q;

        vxp_clock_gate u_cg (
          .clk         (clk),
          .enable      (rank_load[RANK]),
          .test_enable (scan_en),
          .gated_clk   (group_clk)
        );

        always_ff @(posedge group_clk) begin
          for (int j = 0; j < GROUP_LANES; j++) begin
            group_q[j*HELD_W +: HELD_W] <= {lane_out[g*GROUP_LANES+j][TAG_W-1:INDEX_W],
                                            lane_out[g*GROUP_LANES+j][LOW_W-1:0]};
          end
        end

        for (genvar j = 0; j < GROUP_LANES; j++) begin : g_lane
          localparam int LANE = g * GROUP_LANES + j;

          if (FIXED > 0) begin : g_fixed
            assign lane_q[LANE] = {group_q[j*HELD_W+LOW_W +: 1+KEY_W], FIXED'(LANE >> LOW_W),
                                   group_q[j*HELD_W +: LOW_W]};
          end else begin : g_full
            assign lane_q[LANE] = group_q[j*HELD_W +: HELD_W];
          end
        end
      end
    end
  end

  // read the sorted lanes from the last rank
  for (genvar i = 0; i < SORT_W; i++) begin : g_out
    assign out_tags[i*TAG_W +: TAG_W] = g_stage[STAGES-1].g_rank.lane_q[i];
  end

endmodule
