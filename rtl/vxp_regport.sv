// Register port

module vxp_regport
  import vxp_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // register port pins
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [5:0]       reg_addr,
  input  logic [15:0]      reg_wdata,
  output logic             ack,
  output logic [31:0]      rdata,

  // configuration crossing
  output logic             commit_capture,
  output logic [CFG_W-1:0] commit_config,
  input  logic             commit_busy,

  // snapshot and core reset
  input  logic             snap_valid,
  input  logic [2:0]       snap_level,
  input  logic [5:0][31:0] snap_counts,
  input  logic             core_reset_active,
  input  logic             core_reset_seen
);

  localparam logic [31:0] BLOCK_ID = 32'h5658_5001;

  localparam logic [5:0] ADDR_ID        = 6'h00;
  localparam logic [5:0] ADDR_ORIGIN_X  = 6'h01;
  localparam logic [5:0] ADDR_ORIGIN_Y  = 6'h02;
  localparam logic [5:0] ADDR_ORIGIN_Z  = 6'h03;
  localparam logic [5:0] ADDR_SHIFT     = 6'h04;
  localparam logic [5:0] ADDR_MODE      = 6'h05;
  localparam logic [5:0] ADDR_COMMIT    = 6'h06;
  localparam logic [5:0] ADDR_STATUS    = 6'h07;
  localparam logic [5:0] ADDR_TILES     = 6'h08;
  localparam logic [5:0] ADDR_DROPS     = 6'h09;
  localparam logic [5:0] ADDR_OVERFLOW0 = 6'h0A;
  localparam logic [5:0] ADDR_OVERFLOW1 = 6'h0B;
  localparam logic [5:0] ADDR_OVERFLOW2 = 6'h0C;
  localparam logic [5:0] ADDR_OVERFLOW3 = 6'h0D;

  logic                req_q;
  logic                we_q;
  logic [5:0]          addr_q;
  logic [15:0]         wdata_q;
  logic                pending;
  logic                counter_read;
  logic                commit_write;
  logic                complete;
  logic                write;
  logic                file_write;
  logic                file_clk;
  logic [COORD_W-1:0]  origin_x;
  logic [COORD_W-1:0]  origin_y;
  logic [COORD_W-1:0]  origin_z;
  logic [SHIFTS_W-1:0] shift;
  logic [SHIFTS_W-1:0] shift_clamped;
  logic                mode;
  logic                reset_seen;
  logic [31:0]         read_value;
  logic                rdata_load;
  logic                rdata_clk;

  // register the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // complete or hold the access
  assign pending = req_q & ~ack;
  assign counter_read = ~we_q & (addr_q >= ADDR_TILES) & (addr_q <= ADDR_OVERFLOW3);
  assign commit_write = we_q & (addr_q == ADDR_COMMIT) & wdata_q[0];
  assign complete = pending & ~(counter_read & ~snap_valid) & ~(commit_write & commit_busy);
  assign write = complete & we_q;
  assign commit_capture = complete & commit_write;

  // Drop the acknowledge at the first edge after reg_req falls, which needs the pin itself.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (complete) begin
      ack <= 1'b1;
    end else if (~reg_req) begin
      ack <= 1'b0;
    end
  end

  // clamp each shift field to 12
  for (genvar axis = 0; axis < 3; axis++) begin : g_clamp
    assign shift_clamped[axis*SHIFT_W +: SHIFT_W] =
      (wdata_q[axis*SHIFT_W +: SHIFT_W] > SHIFT_W'(SHIFT_MAX)) ? SHIFT_W'(SHIFT_MAX)
                                                            : wdata_q[axis*SHIFT_W +: SHIFT_W];
  end

  // register file
  assign file_write = write & (addr_q >= ADDR_ORIGIN_X) & (addr_q <= ADDR_MODE);

  vxp_clock_gate u_file_cg (
    .clk         (clk),
    .enable      (file_write | rst),
    .test_enable (scan_en),
    .gated_clk   (file_clk)
  );

  always_ff @(posedge file_clk) begin
    if (rst) begin
      origin_x <= '0;
      origin_y <= '0;
      origin_z <= '0;
      shift <= '0;
      mode <= 1'b0;
    end else begin
      case (addr_q)
        ADDR_ORIGIN_X: origin_x <= wdata_q;
        ADDR_ORIGIN_Y: origin_y <= wdata_q;
        ADDR_ORIGIN_Z: origin_z <= wdata_q;
        ADDR_SHIFT:    shift <= shift_clamped;
        ADDR_MODE:     mode <= wdata_q[0];
        default:       ;
      endcase
    end
  end

  assign commit_config = {mode, shift, origin_z, origin_y, origin_x};

  // core reset seen, write 1 to clear
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b0;
    end else if (core_reset_seen) begin
      reset_seen <= 1'b1;
    end else if (write & (addr_q == ADDR_STATUS) & wdata_q[8]) begin
      reset_seen <= 1'b0;
    end
  end

  // read data
  always_comb begin
    case (addr_q)
      ADDR_ID:        read_value = BLOCK_ID;
      ADDR_ORIGIN_X:  read_value = 32'(origin_x);
      ADDR_ORIGIN_Y:  read_value = 32'(origin_y);
      ADDR_ORIGIN_Z:  read_value = 32'(origin_z);
      ADDR_SHIFT:     read_value = 32'(shift);
      ADDR_MODE:      read_value = 32'(mode);
      ADDR_STATUS:    read_value = {23'd0, reset_seen, 2'd0, snap_valid, core_reset_active,
                                    commit_busy, snap_level & {3{snap_valid}}};
      ADDR_TILES:     read_value = snap_counts[0];
      ADDR_DROPS:     read_value = snap_counts[1];
      ADDR_OVERFLOW0: read_value = snap_counts[2];
      ADDR_OVERFLOW1: read_value = snap_counts[3];
      ADDR_OVERFLOW2: read_value = snap_counts[4];
      ADDR_OVERFLOW3: read_value = snap_counts[5];
      default:        read_value = 32'd0;
    endcase
  end

  // return read data with the acknowledge
  assign rdata_load = complete | (ack & ~reg_req) | rst;

  vxp_clock_gate u_rdata_cg (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst | we_q | ~complete) begin
      rdata <= 32'd0;
    end else begin
      rdata <= read_value;
    end
  end

endmodule
