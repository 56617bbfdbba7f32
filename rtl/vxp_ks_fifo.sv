// Credit-fed FIFO

module vxp_ks_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 8,
  localparam int PTR_W = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [PTR_W:0]   write_ptr;
  logic [PTR_W:0]   read_ptr;
  logic [WIDTH-1:0] entry_q [DEPTH];

  // advance pointers, the extra bit tells full from empty
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  assign head_valid = write_ptr != read_ptr;
  assign head_data = entry_q[read_ptr[PTR_W-1:0]];

  // gate each entry on its own write
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    vxp_clock_gate u_cg (
      .clk         (clk),
      .enable      (push && write_ptr[PTR_W-1:0] == PTR_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign entry_q[i] = data_q;
  end

  // check that the credits keep the FIFO from overflowing
  assert property (@(posedge clk) disable iff (rst) push |-> (write_ptr - read_ptr) != (PTR_W + 1)'(DEPTH));
  assert property (@(posedge clk) disable iff (rst) pop |-> head_valid);

endmodule
