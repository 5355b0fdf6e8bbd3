// The Verilog reader reads this top, because the SystemVerilog reader has neither the global clock nor $initstate.
module cmb_sram_proof (
  input        scan_en,
  input        wr_en,
  input  [6:0] wr_addr,
  input [63:0] wr_data,
  input        rd_en,
  input  [6:0] rd_addr
);

  // clk toggles on every step
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  cmb_sram_miter u_miter (
    .clk     (clk),
    .first   ($initstate),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr)
  );

endmodule
