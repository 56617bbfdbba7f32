// Morton key

module vxp_morton
  import vxp_pkg::*;
(
  input  logic [3:0]       voxel_x,
  input  logic [3:0]       voxel_y,
  input  logic [2:0]       voxel_z,
  output logic [KEY_W-1:0] key
);

  // interleave from bit 0 as x0, y0, z0, x1 and so on
  assign key = {
    voxel_y[3], voxel_x[3],
    voxel_z[2], voxel_y[2], voxel_x[2],
    voxel_z[1], voxel_y[1], voxel_x[1],
    voxel_z[0], voxel_y[0], voxel_x[0]
  };

endmodule
