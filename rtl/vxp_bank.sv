// Bank partition

module vxp_bank
  import vxp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // points from the distributor
  input  logic              dist_valid,
  input  logic [DIST_W-1:0] dist_data,
  output logic              dist_ready,

  // drained voxels to merge level one
  output logic              drn_valid,
  output logic [DRN_W-1:0]  drn_data,
  output logic [SLOTS-1:0]  drn_mask,
  input  logic              drn_ready,

  // tile sequencer
  input  logic              seq_swap,
  output logic              seq_ready,
  output logic              seq_cleared,

  // counter events
  output logic              cnt_overflow,

  // scan
  input  logic              scan_en,
  input  logic [1:0]        scan_in,
  output logic [1:0]        scan_out
);

endmodule
