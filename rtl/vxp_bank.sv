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

  logic                           rst_entry_n;
  logic                           rst_fifo;
  logic                           rst_rmw;
  logic                           rst_drain;
  logic                           rst_ctl;

  logic                           head_valid;
  logic [DIST_W-1:0]              head_data;
  logic                           pop;

  logic                           fill_open;
  logic                           fill_close;
  logic                           fill_enable;
  logic                           fill_write;
  logic [ADDR_W-1:0]              fill_address;
  logic [OVERFLOW_BIT:0]          fill_write_data;
  logic [OVERFLOW_BIT:0]          fill_read_data;

  logic                           drain_start;
  logic                           drain_idle;
  logic                           drain_enable;
  logic                           drain_write;
  logic [ADDR_W-1:0]              drain_address;
  logic [OVERFLOW_BIT-1:0]        drain_read_data;

  // the bits above the overflow flag are always zero and never read
  logic [1:0]                     a_enable;
  logic                           a_write;
  logic [ADDR_W-2:0]              a_address;
  logic [WORD_W-1:0]              a_write_data;
  logic [OVERFLOW_BIT:0]          a0_read_data;
  logic [WORD_W-1:OVERFLOW_BIT+1] a0_unused;
  logic [OVERFLOW_BIT:0]          a1_read_data;
  logic [WORD_W-1:OVERFLOW_BIT+1] a1_unused;
  logic [1:0]                     b_enable;
  logic                           b_write;
  logic [ADDR_W-2:0]              b_address;
  logic [WORD_W-1:0]              b_write_data;
  logic [OVERFLOW_BIT:0]          b0_read_data;
  logic [WORD_W-1:OVERFLOW_BIT+1] b0_unused;
  logic [OVERFLOW_BIT:0]          b1_read_data;
  logic [WORD_W-1:OVERFLOW_BIT+1] b1_unused;

  // register the reset at entry and fan it out, one register per unit
  always_ff @(posedge clk) begin
    rst_entry_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    rst_fifo <= !rst_entry_n;
    rst_rmw <= !rst_entry_n;
    rst_drain <= !rst_entry_n;
    rst_ctl <= !rst_entry_n;
  end

  vxp_bank_fifo u_fifo (
    .clk        (clk),
    .rst        (rst_fifo),
    .scan_en    (scan_en),
    .dist_valid (dist_valid),
    .dist_data  (dist_data),
    .dist_ready (dist_ready),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  vxp_rmw u_rmw (
    .clk            (clk),
    .rst            (rst_rmw),
    .scan_en        (scan_en),
    .fill_open      (fill_open),
    .fill_close     (fill_close),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .pop            (pop),
    .mem_enable     (fill_enable),
    .mem_write      (fill_write),
    .mem_address    (fill_address),
    .mem_write_data (fill_write_data),
    .mem_read_data  (fill_read_data),
    .cnt_overflow   (cnt_overflow)
  );

  vxp_drain u_drain (
    .clk           (clk),
    .rst           (rst_drain),
    .scan_en       (scan_en),
    .start         (drain_start),
    .idle          (drain_idle),
    .mem_enable    (drain_enable),
    .mem_write     (drain_write),
    .mem_address   (drain_address),
    .mem_read_data (drain_read_data),
    .drn_valid     (drn_valid),
    .drn_data      (drn_data),
    .drn_mask      (drn_mask),
    .drn_ready     (drn_ready)
  );

  vxp_bank_ctl u_ctl (
    .clk             (clk),
    .rst             (rst_ctl),
    .seq_swap        (seq_swap),
    .seq_ready       (seq_ready),
    .seq_cleared     (seq_cleared),
    .fill_open       (fill_open),
    .fill_close      (fill_close),
    .fill_enable     (fill_enable),
    .fill_write      (fill_write),
    .fill_address    (fill_address),
    .fill_write_data (fill_write_data),
    .fill_read_data  (fill_read_data),
    .drain_start     (drain_start),
    .drain_idle      (drain_idle),
    .drain_enable    (drain_enable),
    .drain_write     (drain_write),
    .drain_address   (drain_address),
    .drain_read_data (drain_read_data),
    .a_enable        (a_enable),
    .a_write         (a_write),
    .a_address       (a_address),
    .a_write_data    (a_write_data),
    .a0_read_data    (a0_read_data),
    .a1_read_data    (a1_read_data),
    .b_enable        (b_enable),
    .b_write         (b_write),
    .b_address       (b_address),
    .b_write_data    (b_write_data),
    .b0_read_data    (b0_read_data),
    .b1_read_data    (b1_read_data)
  );

  // buffer A
  vxp_sram u_sram_a0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (a_enable[0]),
    .write_enable (a_write),
    .address      (a_address),
    .write_data   (a_write_data),
    .read_data    ({a0_unused, a0_read_data})
  );

  vxp_sram u_sram_a1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (a_enable[1]),
    .write_enable (a_write),
    .address      (a_address),
    .write_data   (a_write_data),
    .read_data    ({a1_unused, a1_read_data})
  );

  // buffer B
  vxp_sram u_sram_b0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (b_enable[0]),
    .write_enable (b_write),
    .address      (b_address),
    .write_data   (b_write_data),
    .read_data    ({b0_unused, b0_read_data})
  );

  vxp_sram u_sram_b1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (b_enable[1]),
    .write_enable (b_write),
    .address      (b_address),
    .write_data   (b_write_data),
    .read_data    ({b1_unused, b1_read_data})
  );

  // the chains are stitched in the layout
  assign scan_out = 2'b0;

endmodule
