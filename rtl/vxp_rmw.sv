// Bank fill engine

module vxp_rmw
  import vxp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // buffer state
  input  logic                  fill_open,
  output logic                  fill_close,

  // head of the input FIFO
  input  logic                  head_valid,
  input  logic [DIST_W-1:0]     head_data,
  output logic                  pop,

  // fill buffer port, read data one cycle after the read
  output logic                  mem_enable,
  output logic                  mem_write,
  output logic [ADDR_W-1:0]     mem_address,
  output logic [OVERFLOW_BIT:0] mem_write_data,
  input  logic [OVERFLOW_BIT:0] mem_read_data,

  // counter event
  output logic                  cnt_overflow
);

  localparam int HELD_W = OVERFLOW_BIT + 1;

  logic [REC_W-1:0]   head_record;
  logic [ADDR_W-1:0]  head_address;
  logic               head_end;
  logic               same_voxel;

  logic               do_insert;
  logic               do_read;
  logic               do_fill;
  logic               do_close;

  logic               take_clk;
  logic [REC_W-1:0]   record;
  logic [ADDR_W-1:0]  held_address;
  logic               held_valid;
  logic [ADDR_W-1:0]  evict_address;
  logic               evict_valid;

  logic               held_clk;
  logic [HELD_W-1:0]  held_word;
  logic [HELD_W-1:0]  base_word;
  logic [COUNT_W-1:0] base_count;
  logic               base_full;
  logic [HELD_W-1:0]  next_word;

  assign head_record = head_data[REC_W-1:0];
  assign head_address = head_data[REC_W +: ADDR_W];
  assign head_end = head_data[DIST_EOT];

  // compare the head with the voxel that will be held, one cycle ahead of the insert
  assign same_voxel = held_valid && head_address == held_address;

  // take the head when the current step ends in this cycle
  assign pop = head_valid && fill_open && !do_read && !do_close;

  // step through insert, read then fill, or close
  always_ff @(posedge clk) begin
    if (rst) begin
      do_insert <= 1'b0;
      do_read <= 1'b0;
      do_fill <= 1'b0;
      do_close <= 1'b0;
      held_valid <= 1'b0;
      evict_valid <= 1'b0;
    end else begin
      do_insert <= pop && !head_end && same_voxel;
      do_read <= pop && !head_end && !same_voxel;
      do_fill <= do_read;
      do_close <= pop && head_end;
      if (pop) begin
        held_valid <= !head_end;
        evict_valid <= held_valid;
      end
    end
  end

  // keep the point and the addresses of the new and the evicted voxel
  vxp_clock_gate u_take_cg (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    record <= head_record;
    held_address <= head_address;
    evict_address <= held_address;
  end

  // insert into the held word or into the word just read
  assign base_word = do_fill ? mem_read_data : held_word;
  assign base_count = base_word[COUNT_LSB +: COUNT_W];

  // the count never exceeds four, so its top bit marks a full voxel
  assign base_full = base_count[COUNT_W-1];

  // put the record into the first free slot, or mark the overflow
  always_comb begin
    next_word = base_word;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!base_full && base_count[1:0] == 2'(slot)) begin
        next_word[slot * REC_W +: REC_W] = record;
      end
    end
    if (base_full) begin
      next_word[OVERFLOW_BIT] = 1'b1;
    end else begin
      next_word[COUNT_LSB +: COUNT_W] = base_count + COUNT_W'(1);
    end
  end

  vxp_clock_gate u_held_cg (
    .clk         (clk),
    .enable      (do_insert || do_fill),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= next_word;
  end

  // pulse once per dropped point
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_overflow <= 1'b0;
    end else begin
      cnt_overflow <= (do_insert || do_fill) && base_full;
    end
  end

  // read the new voxel, then write the held word back while it is still unchanged
  assign mem_enable = do_read || ((do_fill || do_close) && evict_valid);
  assign mem_write = do_fill || do_close;
  assign mem_address = do_read ? held_address : evict_address;
  assign mem_write_data = held_word;

  assign fill_close = do_close;

endmodule
