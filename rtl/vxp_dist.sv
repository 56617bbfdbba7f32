// Bank distributor

module vxp_dist
  import vxp_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // points and end-of-tile tokens
  input  logic              in_valid,
  output logic              in_ready,
  input  logic              in_eot,
  input  logic [KEY_W-1:0]  in_key,
  input  logic [REC_W-1:0]  in_record,

  // distribution bus
  output logic [3:0]        dist_valid,
  output logic [DIST_W-1:0] dist_data,
  input  logic [3:0]        credit_return
);

  localparam int CREDITS = 16;
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [CREDIT_W-1:0] credit [4];
  logic [3:0]          credit_ok;
  logic [3:0]          spend;
  logic                send;
  logic                data_clk;

  // send a point on its own bank's credit and a token on a credit from every bank
  assign in_ready = in_eot ? &credit_ok : credit_ok[in_key[1:0]];
  assign send = in_valid && in_ready;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign credit_ok[b] = credit[b] != '0;
    assign spend[b] = send && (in_eot || in_key[1:0] == 2'(b));

    // spend one per beat, regain one per ready pulse
    always_ff @(posedge clk) begin
      if (rst) begin
        credit[b] <= CREDIT_W'(CREDITS);
      end else begin
        credit[b] <= credit[b] + CREDIT_W'(credit_return[b]) - CREDIT_W'(spend[b]);
      end
    end
  end

  // register the bus
  always_ff @(posedge clk) begin
    if (rst) begin
      dist_valid <= '0;
    end else begin
      dist_valid <= spend;
    end
  end

  vxp_clock_gate u_data_cg (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dist_data <= {in_eot, in_key[KEY_W-1:2], in_record};
  end

endmodule
