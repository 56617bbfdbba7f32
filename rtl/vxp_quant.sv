// Point quantizer

module vxp_quant
  import vxp_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // head of the receive FIFO
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [IN_W-1:0]     in_data,
  input  logic                in_last,

  // head of the configuration FIFO
  input  logic                cfg_valid,
  input  logic [ORIGIN_W-1:0] cfg_origin,
  input  logic [SHIFTS_W-1:0] cfg_shift,
  output logic                cfg_pop,

  // voxel and record
  output logic                out_valid,
  input  logic                out_ready,
  output logic                out_keep,
  output logic                out_last,
  output logic [3:0]          out_voxel_x,
  output logic [3:0]          out_voxel_y,
  output logic [2:0]          out_voxel_z,
  output logic [REC_W-1:0]    out_record,

  // counter event
  output logic                cnt_drop
);

  logic                   advance;
  logic                   take;
  logic                   tile_start;
  logic                   cfg_clk;
  logic [ORIGIN_W-1:0]    origin_q;
  logic [SHIFTS_W-1:0]    shift_q;
  logic [ORIGIN_W-1:0]    origin;
  logic [SHIFTS_W-1:0]    shift;
  logic [16:0]            rel_x;
  logic [16:0]            rel_y;
  logic [16:0]            rel_z;
  logic [15:0]            limit_x;
  logic [15:0]            limit_y;
  logic [15:0]            limit_z;
  logic                   keep;
  logic                   s1_valid;
  logic                   s1_clk;
  logic                   s1_keep;
  logic                   s1_last;
  logic [15:0]            s1_rel_x;
  logic [15:0]            s1_rel_y;
  logic [14:0]            s1_rel_z;
  logic [SHIFTS_W-1:0]    s1_shift;
  logic [INTENSITY_W-1:0] s1_intensity;
  logic [10:0]            scaled_x;
  logic [10:0]            scaled_y;
  logic [9:0]             scaled_z;
  logic                   s2_clk;

  // stall every stage while stage 2 is held, and start a tile only with its configuration
  assign advance = !out_valid || out_ready;
  assign in_ready = advance && (cfg_valid || !tile_start);
  assign take = in_valid && in_ready;
  assign cfg_pop = take && tile_start;

  // track tile boundaries
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_start <= 1'b1;
    end else if (take) begin
      tile_start <= in_last;
    end
  end

  // hold the configuration of the current tile
  vxp_clock_gate u_cfg_cg (
    .clk         (clk),
    .enable      (cfg_pop),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    origin_q <= cfg_origin;
    shift_q <= cfg_shift;
  end

  // take the first point's configuration straight from the FIFO head
  assign origin = tile_start ? cfg_origin : origin_q;
  assign shift = tile_start ? cfg_shift : shift_q;

  // subtract the origin
  assign rel_x = {in_data[15], in_data[15:0]} - {origin[15], origin[15:0]};
  assign rel_y = {in_data[31], in_data[31:16]} - {origin[31], origin[31:16]};
  assign rel_z = {in_data[47], in_data[47:32]} - {origin[47], origin[47:32]};

  // mark the bits that must be zero inside the tile
  assign limit_x = 16'hffff << (5'(shift[3:0]) + 5'd4);
  assign limit_y = 16'hffff << (5'(shift[7:4]) + 5'd4);
  assign limit_z = 16'hffff << (5'(shift[11:8]) + 5'd3);

  // check the range
  assign keep = !rel_x[16] && !rel_y[16] && !rel_z[16]
             && !(|(rel_x[15:0] & limit_x))
             && !(|(rel_y[15:0] & limit_y))
             && !(|(rel_z[15:0] & limit_z));

  // register stage 1
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= take;
    end
  end

  vxp_clock_gate u_s1_cg (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  // carry the shifts along, the next tile's configuration may already be loaded
  always_ff @(posedge s1_clk) begin
    s1_keep <= keep;
    s1_last <= in_last;
    s1_rel_x <= rel_x[15:0];
    s1_rel_y <= rel_y[15:0];
    s1_rel_z <= rel_z[14:0];
    s1_shift <= shift;
    s1_intensity <= in_data[IN_W-1 -: INTENSITY_W];
  end

  // split into voxel and local position
  // (rel mod 2^s) * 128 >> s equals bits [6:0] of (rel << 7) >> s, and the voxel sits just above
  assign scaled_x = 11'({s1_rel_x, 7'd0} >> s1_shift[3:0]);
  assign scaled_y = 11'({s1_rel_y, 7'd0} >> s1_shift[7:4]);
  assign scaled_z = 10'({s1_rel_z, 7'd0} >> s1_shift[11:8]);

  // register stage 2
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= s1_valid;
    end
  end

  vxp_clock_gate u_s2_cg (
    .clk         (clk),
    .enable      (advance && s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    out_keep <= s1_keep;
    out_last <= s1_last;
    out_voxel_x <= scaled_x[10:7];
    out_voxel_y <= scaled_y[10:7];
    out_voxel_z <= scaled_z[9:7];
    out_record <= {s1_intensity, scaled_z[6:0], scaled_y[6:0], scaled_x[6:0]};
  end

  // count each dropped point once, as it enters stage 2
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_drop <= 1'b0;
    end else begin
      cnt_drop <= advance && s1_valid && !s1_keep;
    end
  end

endmodule
