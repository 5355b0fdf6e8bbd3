module cmb_credit
  import cmb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [EXPERTS-1:0] pop,
  input  logic [EXPERTS-1:0] drop,
  output logic [EXPERTS-1:0] credit_return
);

  // The first KEY_DEPTH credits are owed from reset and leave once released is
  // high, which follows part_rst_n, so the sender never writes into a partition
  // that is still in reset.
  logic released;
  logic [EXPERTS-1:0][ENTRY_W:0] owed;

  always_ff @(posedge clk) begin
    released <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= {EXPERTS{(ENTRY_W + 1)'(KEY_DEPTH)}};
      credit_return <= '0;
    end else begin
      for (int e = 0; e < EXPERTS; e++) begin
        if (pop[e]) begin
          credit_return[e] <= 1'b1;
          owed[e] <= owed[e] + (ENTRY_W + 1)'(drop[e]);
        end else if (released && owed[e] != '0) begin
          credit_return[e] <= 1'b1;
          owed[e] <= owed[e] + (ENTRY_W + 1)'(drop[e]) - 1'b1;
        end else begin
          credit_return[e] <= 1'b0;
          owed[e] <= owed[e] + (ENTRY_W + 1)'(drop[e]);
        end
      end
    end
  end

endmodule
