// Bank input FIFO

module vxp_bank_fifo
  import vxp_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // distribution link
  input  logic              dist_valid,
  input  logic [DIST_W-1:0] dist_data,
  output logic              dist_ready,

  // head of the queue
  input  logic              pop,
  output logic              head_valid,
  output logic [DIST_W-1:0] head_data
);

  localparam int DEPTH = 16;
  localparam int INDEX_W = $clog2(DEPTH);

  logic              push;
  logic [DIST_W-1:0] push_data;
  logic [INDEX_W:0]  write_pointer;
  logic [INDEX_W:0]  read_pointer;
  logic [DIST_W-1:0] entry [DEPTH];
  logic              full;

  // register the link at entry
  always_ff @(posedge clk) begin
    if (rst) begin
      push <= 1'b0;
    end else begin
      push <= dist_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_data <= dist_data;
  end

  // write one entry per beat
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic              entry_clk;
    logic [DIST_W-1:0] stored;

    vxp_clock_gate u_cg (
      .clk         (clk),
      .enable      (push && write_pointer[INDEX_W-1:0] == INDEX_W'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  // move the pointers and return a credit per pop
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      dist_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + (INDEX_W + 1)'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + (INDEX_W + 1)'(1);
      end
      dist_ready <= pop;
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign head_data = entry[read_pointer[INDEX_W-1:0]];

  // check that the sender's credits never let a beat into a full FIFO
  assign full = write_pointer == {~read_pointer[INDEX_W], read_pointer[INDEX_W-1:0]};

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && full));
    end
  end

endmodule
