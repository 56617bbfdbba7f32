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

endmodule
