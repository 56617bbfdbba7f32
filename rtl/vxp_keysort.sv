// Key-and-sort partition

module vxp_keysort
  import vxp_pkg::*;
#(
  parameter int SORT_W = 16
) (
  input  logic                clk,
  input  logic                rst_n,

  // points from the input register
  input  logic                in_valid,
  input  logic [IN_W-1:0]     in_data,
  input  logic                in_last,
  output logic                in_ready,

  // configuration of the tile that starts with this point
  input  logic                cfg_valid,
  input  logic [ORIGIN_W-1:0] cfg_origin,
  input  logic [SHIFTS_W-1:0] cfg_shift,

  // points to the banks
  output logic [3:0]          dist_valid,
  output logic [DIST_W-1:0]   dist_data,
  input  logic [3:0]          dist_ready,

  // counter events
  output logic                cnt_drop,

  // scan
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  localparam int INDEX_W = $clog2(SORT_W);
  localparam int TAG_W = 1 + KEY_W + INDEX_W;

  // register the reset and fan it out
  logic rst_entry;
  logic rst_in;
  logic rst_quant;
  logic rst_sort;
  logic rst_out;

  always_ff @(posedge clk) begin
    rst_entry <= !rst_n;
  end

  always_ff @(posedge clk) begin
    rst_in <= rst_entry;
    rst_quant <= rst_entry;
    rst_sort <= rst_entry;
    rst_out <= rst_entry;
  end

  // register the inputs
  logic                in_valid_q;
  logic [IN_W-1:0]     in_data_q;
  logic                in_last_q;
  logic                cfg_valid_q;
  logic [ORIGIN_W-1:0] cfg_origin_q;
  logic [SHIFTS_W-1:0] cfg_shift_q;
  logic [3:0]          dist_ready_q;

  always_ff @(posedge clk) begin
    if (rst_in) begin
      in_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    in_last_q <= in_last;
    cfg_origin_q <= cfg_origin;
    cfg_shift_q <= cfg_shift;
  end

  always_ff @(posedge clk) begin
    if (rst_out) begin
      dist_ready_q <= '0;
    end else begin
      dist_ready_q <= dist_ready;
    end
  end

  // queue points and tile configurations
  logic                point_valid;
  logic                point_ready;
  logic                point_pop;
  logic [IN_W-1:0]     point_data;
  logic                point_last;
  logic                tile_cfg_valid;
  logic                tile_cfg_pop;
  logic [ORIGIN_W-1:0] tile_origin;
  logic [SHIFTS_W-1:0] tile_shift;

  assign point_pop = point_valid && point_ready;

  vxp_ks_fifo #(
    .DEPTH (8),
    .WIDTH (1 + IN_W)
  ) u_rx_fifo (
    .clk        (clk),
    .rst        (rst_in),
    .scan_en    (scan_en),
    .push       (in_valid_q),
    .push_data  ({in_last_q, in_data_q}),
    .pop        (point_pop),
    .head_valid (point_valid),
    .head_data  ({point_last, point_data})
  );

  vxp_ks_fifo #(
    .DEPTH (8),
    .WIDTH (SHIFTS_W + ORIGIN_W)
  ) u_cfg_fifo (
    .clk        (clk),
    .rst        (rst_in),
    .scan_en    (scan_en),
    .push       (cfg_valid_q),
    .push_data  ({cfg_shift_q, cfg_origin_q}),
    .pop        (tile_cfg_pop),
    .head_valid (tile_cfg_valid),
    .head_data  ({tile_shift, tile_origin})
  );

  // return a credit for every point that leaves the receive FIFO
  always_ff @(posedge clk) begin
    if (rst_in) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= point_pop;
    end
  end

  // quantize and form the key
  logic               quant_valid;
  logic               quant_ready;
  logic               quant_keep;
  logic               quant_last;
  logic [3:0]         voxel_x;
  logic [3:0]         voxel_y;
  logic [2:0]         voxel_z;
  logic [REC_W-1:0]   quant_record;
  logic [KEY_W-1:0]   quant_key;

  vxp_quant u_quant (
    .clk         (clk),
    .rst         (rst_quant),
    .scan_en     (scan_en),
    .in_valid    (point_valid),
    .in_ready    (point_ready),
    .in_data     (point_data),
    .in_last     (point_last),
    .cfg_valid   (tile_cfg_valid),
    .cfg_origin  (tile_origin),
    .cfg_shift   (tile_shift),
    .cfg_pop     (tile_cfg_pop),
    .out_valid   (quant_valid),
    .out_ready   (quant_ready),
    .out_keep    (quant_keep),
    .out_last    (quant_last),
    .out_voxel_x (voxel_x),
    .out_voxel_y (voxel_y),
    .out_voxel_z (voxel_z),
    .out_record  (quant_record),
    .cnt_drop    (cnt_drop)
  );

  vxp_morton u_morton (
    .voxel_x (voxel_x),
    .voxel_y (voxel_y),
    .voxel_z (voxel_z),
    .key     (quant_key)
  );

  // collect batches
  logic                    batch_valid;
  logic                    batch_ready;
  logic [SORT_W*TAG_W-1:0] batch_tags;
  logic                    batch_eot;
  logic [1:0]              batch_buffer;
  logic [1:0]              read_buffer;
  logic [INDEX_W-1:0]      read_index;
  logic [REC_W-1:0]        read_record;

  vxp_batch #(
    .SORT_W (SORT_W)
  ) u_batch (
    .clk          (clk),
    .rst          (rst_quant),
    .scan_en      (scan_en),
    .in_valid     (quant_valid),
    .in_ready     (quant_ready),
    .in_keep      (quant_keep),
    .in_last      (quant_last),
    .in_key       (quant_key),
    .in_record    (quant_record),
    .batch_valid  (batch_valid),
    .batch_ready  (batch_ready),
    .batch_tags   (batch_tags),
    .batch_eot    (batch_eot),
    .batch_buffer (batch_buffer),
    .read_buffer  (read_buffer),
    .read_index   (read_index),
    .read_record  (read_record)
  );

  // sort the tags
  logic                    sort_valid;
  logic                    sort_ready;
  logic [SORT_W*TAG_W-1:0] sort_tags;
  logic                    sort_eot;
  logic [1:0]              sort_buffer;

  vxp_bitonic #(
    .SORT_W (SORT_W),
    .INFO_W (3)
  ) u_bitonic (
    .clk       (clk),
    .rst       (rst_sort),
    .scan_en   (scan_en),
    .in_valid  (batch_valid),
    .in_ready  (batch_ready),
    .in_tags   (batch_tags),
    .in_info   ({batch_eot, batch_buffer}),
    .out_valid (sort_valid),
    .out_ready (sort_ready),
    .out_tags  (sort_tags),
    .out_info  ({sort_eot, sort_buffer})
  );

  // send points and tokens to the banks
  logic               serial_valid;
  logic               serial_ready;
  logic               serial_eot;
  logic [KEY_W-1:0]   serial_key;
  logic [REC_W-1:0]   serial_record;

  vxp_serial #(
    .SORT_W (SORT_W)
  ) u_serial (
    .clk         (clk),
    .rst         (rst_sort),
    .scan_en     (scan_en),
    .sort_valid  (sort_valid),
    .sort_ready  (sort_ready),
    .sort_tags   (sort_tags),
    .sort_eot    (sort_eot),
    .sort_buffer (sort_buffer),
    .read_buffer (read_buffer),
    .read_index  (read_index),
    .read_record (read_record),
    .out_valid   (serial_valid),
    .out_ready   (serial_ready),
    .out_eot     (serial_eot),
    .out_key     (serial_key),
    .out_record  (serial_record)
  );

  vxp_dist u_dist (
    .clk           (clk),
    .rst           (rst_out),
    .scan_en       (scan_en),
    .in_valid      (serial_valid),
    .in_ready      (serial_ready),
    .in_eot        (serial_eot),
    .in_key        (serial_key),
    .in_record     (serial_record),
    .dist_valid    (dist_valid),
    .dist_data     (dist_data),
    .credit_return (dist_ready_q)
  );

  // tie off scan, the chains are stitched in the layout
  assign scan_out = '0;

endmodule
