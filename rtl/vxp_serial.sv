// Batch serializer

module vxp_serial
  import vxp_pkg::*;
#(
  parameter int SORT_W = 16,
  localparam int INDEX_W = $clog2(SORT_W),
  localparam int TAG_W = 1 + KEY_W + INDEX_W
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // sorted batch
  input  logic                    sort_valid,
  output logic                    sort_ready,
  input  logic [SORT_W*TAG_W-1:0] sort_tags,
  input  logic                    sort_eot,
  input  logic [1:0]              sort_buffer,

  // record read port
  output logic [1:0]              read_buffer,
  output logic [INDEX_W-1:0]      read_index,
  input  logic [REC_W-1:0]        read_record,

  // points and end-of-tile tokens in order
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic                    out_eot,
  output logic [KEY_W-1:0]        out_key,
  output logic [REC_W-1:0]        out_record
);

  localparam int GROUP_LANES = 4;
  localparam int GROUPS = SORT_W / GROUP_LANES;

  logic             active;
  logic             eot_q;
  logic [1:0]       buffer_q;
  logic [TAG_W-1:0] lane_q [SORT_W];
  logic [TAG_W-1:0] head;
  logic             send;
  logic             shift;
  logic             done;
  logic             load;

  // show the head point, or the token once no valid tag is left
  assign head = lane_q[0];
  assign out_valid = active;
  assign out_eot = !head[TAG_W-1];
  assign out_key = head[TAG_W-2 -: KEY_W];
  assign out_record = read_record;
  assign read_buffer = buffer_q;
  assign read_index = head[INDEX_W-1:0];

  // end a batch without a token at its last point, the sort having put valid tags first
  assign send = active && out_ready;
  assign shift = send && head[TAG_W-1];
  assign done = send && (!head[TAG_W-1] || (!lane_q[1][TAG_W-1] && !eot_q));

  assign sort_ready = !active || done;
  assign load = sort_valid && sort_ready;

  // load and release batches
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      eot_q <= 1'b0;
      buffer_q <= '0;
    end else begin
      if (load) begin
        active <= 1'b1;
        eot_q <= sort_eot;
        buffer_q <= sort_buffer;
      end else if (done) begin
        active <= 1'b0;
      end
    end
  end

  // shift the sorted tags toward lane 0 as points leave
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                         group_clk;
    logic [GROUP_LANES*TAG_W-1:0] group_q;

    vxp_clock_gate u_cg (
      .clk         (clk),
      .enable      (load || shift),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int j = 0; j < GROUP_LANES; j++) begin
        if (load) begin
          group_q[j*TAG_W +: TAG_W] <= sort_tags[(g*GROUP_LANES+j)*TAG_W +: TAG_W];
        end else if (g * GROUP_LANES + j == SORT_W - 1) begin
          group_q[j*TAG_W +: TAG_W] <= '0;
        end else begin
          group_q[j*TAG_W +: TAG_W] <= lane_q[g*GROUP_LANES+j+1];
        end
      end
    end

    for (genvar j = 0; j < GROUP_LANES; j++) begin : g_lane
      assign lane_q[g*GROUP_LANES+j] = group_q[j*TAG_W +: TAG_W];
    end
  end

endmodule
