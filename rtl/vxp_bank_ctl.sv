// Bank buffer state and SRAM ports

module vxp_bank_ctl
  import vxp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // tile sequencer
  input  logic                    seq_swap,
  output logic                    seq_ready,
  output logic                    seq_cleared,

  // fill engine
  output logic                    fill_open,
  input  logic                    fill_close,
  input  logic                    fill_enable,
  input  logic                    fill_write,
  input  logic [ADDR_W-1:0]       fill_address,
  input  logic [OVERFLOW_BIT:0]   fill_write_data,
  output logic [OVERFLOW_BIT:0]   fill_read_data,

  // drain
  output logic                    drain_start,
  input  logic                    drain_idle,
  input  logic                    drain_enable,
  input  logic                    drain_write,
  input  logic [ADDR_W-1:0]       drain_address,
  output logic [OVERFLOW_BIT-1:0] drain_read_data,

  // buffer A
  output logic [1:0]              a_enable,
  output logic                    a_write,
  output logic [ADDR_W-2:0]       a_address,
  output logic [WORD_W-1:0]       a_write_data,
  input  logic [OVERFLOW_BIT:0]   a0_read_data,
  input  logic [OVERFLOW_BIT:0]   a1_read_data,

  // buffer B
  output logic [1:0]              b_enable,
  output logic                    b_write,
  output logic [ADDR_W-2:0]       b_address,
  output logic [WORD_W-1:0]       b_write_data,
  input  logic [OVERFLOW_BIT:0]   b0_read_data,
  input  logic [OVERFLOW_BIT:0]   b1_read_data
);

  localparam int WORD_ADDR_W = ADDR_W - 1;

  logic                   swap;
  logic [WORD_ADDR_W-1:0] clear_address;
  logic                   fill_b;
  logic                   a_half;
  logic                   b_half;
  logic [OVERFLOW_BIT:0]  a_read_data;
  logic [OVERFLOW_BIT:0]  b_read_data;

  // register the swap at entry
  always_ff @(posedge clk) begin
    if (rst) begin
      swap <= 1'b0;
    end else begin
      swap <= seq_swap;
    end
  end

  // clear all four SRAMs after reset, then follow the fill and the swaps
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_address <= '0;
      seq_cleared <= 1'b0;
      fill_b <= 1'b0;
      fill_open <= 1'b0;
      seq_ready <= 1'b0;
    end else begin
      if (!seq_cleared) begin
        clear_address <= clear_address + WORD_ADDR_W'(1);
      end
      if (!seq_cleared && &clear_address) begin
        seq_cleared <= 1'b1;
        fill_open <= 1'b1;
      end else if (swap) begin
        fill_b <= !fill_b;
        fill_open <= 1'b1;
      end else if (fill_close) begin
        fill_open <= 1'b0;
      end
      seq_ready <= seq_cleared && !fill_open && drain_idle && !swap;
    end
  end

  assign drain_start = swap;

  // drive each buffer from the clear, the fill engine or the drain
  always_comb begin
    if (!seq_cleared) begin
      a_enable = 2'b11;
      a_write = 1'b1;
      a_address = clear_address;
      b_enable = 2'b11;
      b_write = 1'b1;
      b_address = clear_address;
    end else if (fill_b) begin
      a_enable = {drain_enable && drain_address[WORD_ADDR_W], drain_enable && !drain_address[WORD_ADDR_W]};
      a_write = drain_write;
      a_address = drain_address[WORD_ADDR_W-1:0];
      b_enable = {fill_enable && fill_address[WORD_ADDR_W], fill_enable && !fill_address[WORD_ADDR_W]};
      b_write = fill_write;
      b_address = fill_address[WORD_ADDR_W-1:0];
    end else begin
      a_enable = {fill_enable && fill_address[WORD_ADDR_W], fill_enable && !fill_address[WORD_ADDR_W]};
      a_write = fill_write;
      a_address = fill_address[WORD_ADDR_W-1:0];
      b_enable = {drain_enable && drain_address[WORD_ADDR_W], drain_enable && !drain_address[WORD_ADDR_W]};
      b_write = drain_write;
      b_address = drain_address[WORD_ADDR_W-1:0];
    end
  end

  // the clear and the drain write zero
  assign a_write_data = WORD_W'(fill_write_data & {(OVERFLOW_BIT + 1){seq_cleared && !fill_b}});
  assign b_write_data = WORD_W'(fill_write_data & {(OVERFLOW_BIT + 1){seq_cleared && fill_b}});

  // return the word of the SRAM read in the previous cycle
  always_ff @(posedge clk) begin
    a_half <= a_enable[1];
    b_half <= b_enable[1];
  end

  assign a_read_data = a_half ? a1_read_data : a0_read_data;
  assign b_read_data = b_half ? b1_read_data : b0_read_data;

  assign fill_read_data = fill_b ? b_read_data : a_read_data;
  assign drain_read_data = fill_b ? a_read_data[OVERFLOW_BIT-1:0] : b_read_data[OVERFLOW_BIT-1:0];

endmodule
