// Bank drain

module vxp_drain
  import vxp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // buffer state
  input  logic                    start,
  output logic                    idle,

  // drain buffer port, read data one cycle after the read
  output logic                    mem_enable,
  output logic                    mem_write,
  output logic [ADDR_W-1:0]       mem_address,
  input  logic [OVERFLOW_BIT-1:0] mem_read_data,

  // merge link
  output logic                    drn_valid,
  output logic [DRN_W-1:0]        drn_data,
  output logic [SLOTS-1:0]        drn_mask,
  input  logic                    drn_ready
);

  localparam int AXES = 3;
  localparam int SUM_W = LOCAL_W + 2;
  localparam int VOXEL_W = OVERFLOW_BIT;
  localparam int ENTRY_W = VOXEL_W + AXES * LOCAL_W;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_INDEX_W = $clog2(QUEUE_DEPTH);
  localparam int BOOKED_W = QUEUE_INDEX_W + 1;
  localparam int CREDITS = 2;
  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam int THIRD_SCALE = 171;
  localparam int THIRD_SHIFT = 9;
  localparam int PRODUCT_W = SUM_W + THIRD_SHIFT;

  logic                             ready;
  logic [CREDIT_W-1:0]              credits;
  logic                             send;

  logic [ADDR_W:0]                  position;
  logic                             reading;
  logic                             writing;
  logic [BOOKED_W-1:0]              booked;

  logic [COUNT_W-2:0]               rounding;
  logic [AXES-1:0][SUM_W-1:0]       read_sum;
  logic                             word_clk;
  logic                             sum_clk;
  logic                             loaded;
  logic [VOXEL_W-1:0]               voxel;
  logic [AXES-1:0][SUM_W-1:0]       sum;

  logic [COUNT_W-1:0]               count;
  logic [AXES-1:0][PRODUCT_W-1:0]   product;
  logic [AXES-1:0][LOCAL_W-1:0]     mean;

  logic [QUEUE_INDEX_W:0]           queue_write;
  logic [QUEUE_INDEX_W:0]           queue_read;
  logic [ENTRY_W-1:0]               queue_entry [QUEUE_DEPTH];
  logic [ENTRY_W-1:0]               head;
  logic [COUNT_W-1:0]               head_count;
  logic [SLOTS-1:0][SLOT_W-1:0]     beat;
  logic [SLOTS-1:0]                 beat_mask;

  // register the credit return at entry
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= drn_ready;
    end
  end

  // read each address once the queue has room for it, then write zero to it
  assign reading = !position[ADDR_W] && !writing && booked != BOOKED_W'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= (ADDR_W + 1)'(BANK_WORDS);
      writing <= 1'b0;
      loaded <= 1'b0;
    end else begin
      if (start) begin
        position <= '0;
      end else if (writing) begin
        position <= position + (ADDR_W + 1)'(1);
      end
      writing <= reading;
      loaded <= writing;
    end
  end

  assign mem_enable = reading || writing;
  assign mem_write = writing;
  assign mem_address = position[ADDR_W-1:0];

  assign idle = position[ADDR_W] && !loaded;

  // sum the slots and half the count
  // Empty slots always hold zero, so every slot is summed without a mask.
  assign rounding = mem_read_data[COUNT_LSB + 1 +: COUNT_W - 1];

  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      read_sum[axis] = SUM_W'(rounding);
      for (int slot = 0; slot < SLOTS; slot++) begin
        read_sum[axis] = read_sum[axis] + SUM_W'(mem_read_data[slot * REC_W + axis * LOCAL_W +: LOCAL_W]);
      end
    end
  end

  vxp_clock_gate u_word_cg (
    .clk         (clk),
    .enable      (writing),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  vxp_clock_gate u_sum_cg (
    .clk         (clk),
    .enable      (writing),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge word_clk) begin
    voxel <= mem_read_data;
  end

  always_ff @(posedge sum_clk) begin
    sum <= read_sum;
  end

  // divide by the count
  // A division by three is a product with 171 shifted by 9, which is exact for sums below 512.
  assign count = voxel[COUNT_LSB +: COUNT_W];

  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      product[axis] = PRODUCT_W'(sum[axis]) * PRODUCT_W'(THIRD_SCALE);
      if (count[2]) begin
        mean[axis] = sum[axis][SUM_W-1:2];
      end else if (count[1] && count[0]) begin
        mean[axis] = product[axis][THIRD_SHIFT +: LOCAL_W];
      end else if (count[1]) begin
        mean[axis] = sum[axis][SUM_W-2:1];
      end else begin
        mean[axis] = sum[axis][LOCAL_W-1:0];
      end
    end
  end

  // queue the voxel with its means
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    vxp_clock_gate u_cg (
      .clk         (clk),
      .enable      (loaded && queue_write[QUEUE_INDEX_W-1:0] == QUEUE_INDEX_W'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {mean, voxel};
    end

    assign queue_entry[index] = stored;
  end

  // send while a credit is held or comes back in this cycle
  assign send = queue_write != queue_read && (credits != '0 || ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      booked <= '0;
      credits <= CREDIT_W'(CREDITS);
      drn_valid <= 1'b0;
    end else begin
      if (loaded) begin
        queue_write <= queue_write + (QUEUE_INDEX_W + 1)'(1);
      end
      if (send) begin
        queue_read <= queue_read + (QUEUE_INDEX_W + 1)'(1);
      end
      booked <= booked + BOOKED_W'(reading) - BOOKED_W'(send);
      credits <= credits + CREDIT_W'(ready) - CREDIT_W'(send);
      drn_valid <= send;
    end
  end

  // form the offsets of the head voxel and clear the empty slots
  assign head = queue_entry[queue_read[QUEUE_INDEX_W-1:0]];
  assign head_count = head[COUNT_LSB +: COUNT_W];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      beat_mask[slot] = head_count > COUNT_W'(slot);
      beat[slot] = '0;
      beat[slot][REC_W-1:0] = head[slot * REC_W +: REC_W];
      if (beat_mask[slot]) begin
        for (int axis = 0; axis < AXES; axis++) begin
          beat[slot][REC_W + axis * OFFSET_W +: OFFSET_W] =
            {1'b0, head[slot * REC_W + axis * LOCAL_W +: LOCAL_W]} - {1'b0, head[VOXEL_W + axis * LOCAL_W +: LOCAL_W]};
        end
      end
    end
  end

  // register the beat, one gated group per slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_beat
    logic              slot_clk;
    logic [SLOT_W-1:0] slot_data;
    logic              slot_mask;

    vxp_clock_gate u_cg (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= beat[slot];
      slot_mask <= beat_mask[slot];
    end

    assign drn_data[slot * SLOT_W +: SLOT_W] = slot_data;
    assign drn_mask[slot] = slot_mask;
  end

endmodule
