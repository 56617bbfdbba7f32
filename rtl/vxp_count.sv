// Event counters

module vxp_count (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // events
  input  logic             tile_started,
  input  logic             cnt_drop,
  input  logic [3:0]       cnt_overflow,

  // tiles, drops, overflow 0 to 3
  output logic [5:0][31:0] counts
);

  logic       drop_q;
  logic [3:0] overflow_q;
  logic [5:0] event_hit;

  // register partition pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_q <= 1'b0;
      overflow_q <= 4'd0;
    end else begin
      drop_q <= cnt_drop;
      overflow_q <= cnt_overflow;
    end
  end

  assign event_hit = {overflow_q, drop_q, tile_started};

  // wrapping counters
  for (genvar index = 0; index < 6; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    vxp_clock_gate u_cg (
      .clk         (clk),
      .enable      (event_hit[index] | rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counts[index] = value;
  end

endmodule
