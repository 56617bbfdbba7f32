// SRAM wrapper

module vxp_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic enable;
  logic sram_clk;

  // keep the array idle while scan shifts through the logic
  assign enable = chip_enable & ~scan_en;

  vxp_clock_gate u_cg (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (sram_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
