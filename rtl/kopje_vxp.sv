// Kopje-VXP voxel packer

module kopje_vxp (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  // point stream
  input  logic         pt_tvalid,
  output logic         pt_tready,
  input  logic [63:0]  pt_tdata,
  input  logic         pt_tlast,

  // voxel stream
  output logic         vx_tvalid,
  input  logic         vx_tready,
  output logic [255:0] vx_tdata,
  output logic [3:0]   vx_tuser,
  output logic         vx_tlast,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
