// Point input register

module vxp_in_reg
  import vxp_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // point pins
  input  logic            pt_taken,
  input  logic [IN_W-1:0] pt_data,
  input  logic            pt_last,
  output logic            pt_ready,

  // core state
  input  logic            intake_enable,
  input  logic            cfg_avail,
  output logic            start,

  // points to the key-and-sort partition
  output logic            in_valid,
  output logic [IN_W-1:0] in_data,
  output logic            in_last,
  input  logic            in_ready
);

  localparam int ENTRY_W = IN_W + 1;
  localparam logic [3:0] CREDITS = 4'd8;

  logic [1:0][ENTRY_W-1:0] entry;
  logic [1:0]              entry_load;
  logic                    write_ptr;
  logic                    read_ptr;
  logic [1:0]              fill;
  logic [1:0]              fill_next;
  logic [ENTRY_W-1:0]      head;
  logic                    head_last;
  logic                    send;
  logic                    tile_start;
  logic [3:0]              credits;
  logic                    credit_back;
  logic                    out_clk;

  // store accepted beats
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    assign entry_load[index] = pt_taken & (write_ptr == 1'(index));

    vxp_clock_gate u_cg (
      .clk         (clk),
      .enable      (entry_load[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {pt_last, pt_data};
    end

    assign entry[index] = stored;
  end

  // send while credits last, a new tile only with its configuration
  assign head = entry[read_ptr];
  assign head_last = head[IN_W];
  assign send = (fill != 2'd0) & (credits != 4'd0) & (~tile_start | cfg_avail);
  assign start = send & tile_start;
  assign fill_next = fill + 2'(pt_taken) - 2'(send);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      fill <= 2'd0;
      pt_ready <= 1'b0;
      tile_start <= 1'b1;
      credits <= CREDITS;
      credit_back <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr ^ pt_taken;
      read_ptr <= read_ptr ^ send;
      fill <= fill_next;
      pt_ready <= intake_enable & (fill_next != 2'd2);
      if (send) begin
        tile_start <= head_last;
      end
      credits <= credits + 4'(credit_back) - 4'(send);
      credit_back <= in_ready;
      in_valid <= send;
    end
  end

  // output register
  vxp_clock_gate u_out_cg (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    in_data <= head[IN_W-1:0];
    in_last <= head_last;
  end

endmodule
