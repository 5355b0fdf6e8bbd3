module cmb_sram_miter (
  input  logic        clk,
  input  logic        first,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr
);

  // gated wrapper
  logic [63:0] gated_rd_data;

  cmb_sram_128x64 u_gated (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (gated_rd_data)
  );

  // plain wrapper
  logic [63:0] plain_rd_data;

  cmb_sram_128x64_plain u_plain (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (plain_rd_data)
  );

  // The macro has no reset. Both copies stand for one macro, so they start with the same unknown entries and read data.
  always_comb begin
    if (first) begin
      assume (gated_rd_data == plain_rd_data);
      for (int entry = 0; entry < 128; entry++) begin
        assume (u_gated.u_mem.mem[entry] == u_plain.u_mem.mem[entry]);
      end
    end
  end

  // read data, and every entry as the induction invariant, in every step
  always_comb begin
    assert (gated_rd_data == plain_rd_data);
    for (int entry = 0; entry < 128; entry++) begin
      assert (u_gated.u_mem.mem[entry] == u_plain.u_mem.mem[entry]);
    end
  end

endmodule
