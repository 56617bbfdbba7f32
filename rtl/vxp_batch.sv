// Batch collector and record buffers

module vxp_batch
  import vxp_pkg::*;
#(
  parameter int SORT_W = 16,
  localparam int INDEX_W = $clog2(SORT_W),
  localparam int TAG_W = 1 + KEY_W + INDEX_W
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // quantized points
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic                    in_keep,
  input  logic                    in_last,
  input  logic [KEY_W-1:0]        in_key,
  input  logic [REC_W-1:0]        in_record,

  // closed batch
  output logic                    batch_valid,
  input  logic                    batch_ready,
  output logic [SORT_W*TAG_W-1:0] batch_tags,
  output logic                    batch_eot,
  output logic [1:0]              batch_buffer,

  // record read port
  input  logic [1:0]              read_buffer,
  input  logic [INDEX_W-1:0]      read_index,
  output logic [REC_W-1:0]        read_record
);

  localparam int BUFFERS = 3;
  localparam int GROUP_SLOTS = 4;
  localparam int GROUPS = SORT_W / GROUP_SLOTS;

  logic               accept;
  logic               write;
  logic               close;
  logic [1:0]         fill_buffer;
  logic [INDEX_W-1:0] fill_count;
  logic [SORT_W-1:0]  fill_valid;

  // hold the keys of a closed batch until the network takes them
  // the network reads them in the cycle it takes the batch, before slot 0 can be written again
  assign in_ready = !batch_valid || batch_ready;
  assign accept = in_valid && in_ready;
  assign write = accept && in_keep;
  assign close = accept && (in_last || (in_keep && fill_count == INDEX_W'(SORT_W - 1)));

  // fill and close, rotating the buffers in order
  // a buffer is written again only after the network has taken the batch before, and the network
  // is free only once the serializer has left that buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_buffer <= '0;
      fill_count <= '0;
      batch_valid <= 1'b0;
      batch_eot <= 1'b0;
      batch_buffer <= '0;
    end else begin
      if (close) begin
        fill_buffer <= fill_buffer == 2'(BUFFERS - 1) ? 2'd0 : fill_buffer + 2'd1;
        fill_count <= '0;
        batch_valid <= 1'b1;
        batch_eot <= in_last;
        batch_buffer <= fill_buffer;
      end else begin
        if (write) begin
          fill_count <= fill_count + 1'b1;
        end
        if (batch_ready) begin
          batch_valid <= 1'b0;
        end
      end
    end
  end

  // mark filled slots, the first item of a batch clears the old marks
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= '0;
    end else begin
      for (int i = 0; i < SORT_W; i++) begin
        if (write && fill_count == INDEX_W'(i)) begin
          fill_valid[i] <= 1'b1;
        end else if (accept && fill_count == '0) begin
          fill_valid[i] <= 1'b0;
        end
      end
    end
  end

  // store keys by arrival index
  logic [KEY_W-1:0] key_q [SORT_W];

  for (genvar g = 0; g < GROUPS; g++) begin : g_key
    logic                         key_clk;
    logic [GROUP_SLOTS*KEY_W-1:0] group_q;

    vxp_clock_gate u_cg (
      .clk         (clk),
      .enable      (write && fill_count[INDEX_W-1:2] == (INDEX_W - 2)'(g)),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      for (int j = 0; j < GROUP_SLOTS; j++) begin
        if (fill_count[1:0] == 2'(j)) begin
          group_q[j*KEY_W +: KEY_W] <= in_key;
        end
      end
    end

    for (genvar j = 0; j < GROUP_SLOTS; j++) begin : g_slot
      assign key_q[g*GROUP_SLOTS+j] = group_q[j*KEY_W +: KEY_W];
    end
  end

  // form the tags
  for (genvar i = 0; i < SORT_W; i++) begin : g_tag
    assign batch_tags[i*TAG_W +: TAG_W] = {fill_valid[i], key_q[i], INDEX_W'(i)};
  end

  // store records, one gate per entry
  logic [REC_W-1:0] record_q [BUFFERS][SORT_W];

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    for (genvar i = 0; i < SORT_W; i++) begin : g_entry
      logic             entry_clk;
      logic [REC_W-1:0] data_q;

      vxp_clock_gate u_cg (
        .clk         (clk),
        .enable      (write && fill_buffer == 2'(b) && fill_count == INDEX_W'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= in_record;
      end

      assign record_q[b][i] = data_q;
    end
  end

  // read a record for the serializer
  always_comb begin
    case (read_buffer)
      2'd0: read_record = record_q[0][read_index];
      2'd1: read_record = record_q[1][read_index];
      default: read_record = record_q[2][read_index];
    endcase
  end

endmodule
