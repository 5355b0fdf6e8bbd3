module cmb_credit
  import cmb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [EXPERTS-1:0] pop,
  input  logic [EXPERTS-1:0] drop,
  output logic [EXPERTS-1:0] credit_return
);

  // released follows part_rst_n, so the first credits leave one edge after the partitions start
  logic released;
  logic [ENTRY_W:0] initial_left;
  logic [EXPERTS-1:0][ENTRY_W:0] owed;
  logic initial_phase;

  assign initial_phase = released && initial_left != '0;

  always_ff @(posedge clk) begin
    released <= rst_n;
  end

  // A pop credit that meets the initial credits is owed, so that no credit is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_left <= (ENTRY_W + 1)'(KEY_DEPTH);
      owed <= '0;
      credit_return <= '0;
    end else begin
      if (initial_phase) begin
        initial_left <= initial_left - 1'b1;
      end
      for (int e = 0; e < EXPERTS; e++) begin
        if (initial_phase) begin
          credit_return[e] <= 1'b1;
          owed[e] <= owed[e] + (ENTRY_W + 1)'(drop[e]) + (ENTRY_W + 1)'(pop[e]);
        end else if (pop[e]) begin
          credit_return[e] <= 1'b1;
          owed[e] <= owed[e] + (ENTRY_W + 1)'(drop[e]);
        end else if (owed[e] != '0) begin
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
