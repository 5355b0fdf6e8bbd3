module cmb_input
  import cmb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            row_valid,
  input  logic [TOKEN_W-1:0]              row_token,
  input  logic [EXPERT_W-1:0]             row_expert,
  input  logic [15:0]                     row_gate,
  input  logic                            row_end,

  // key store and merge state
  input  logic [EXPERTS-1:0][ENTRY_W:0]   count,
  input  logic [EXPERTS-1:0][ENTRY_W-1:0] write_entry,
  input  logic [EXPERTS-1:0]              finished,
  input  logic [EXPERTS-1:0]              pop,
  input  logic                            pop_end,

  // registered beat, cycle w + 1
  output logic                            beat_valid,
  output logic [15:0]                     beat_gate,
  output logic                            store,
  output logic [EXPERT_W-1:0]             store_expert,
  output logic [TOKEN_W-1:0]              store_token,
  output logic                            store_end,

  // slot command, cycle w + 2
  output logic                            slot_valid,
  output logic [SLOT_W-1:0]               slot,

  output logic [EXPERTS-1:0]              drop,
  output logic                            error_full,
  output logic                            error_ahead,
  output logic                            error_order,
  output logic [EXPERTS-1:0]              error_expert
);

  // sideband registers
  logic sideband_clk;
  logic [TOKEN_W-1:0] token;
  logic [EXPERT_W-1:0] expert;
  logic last;

  cmb_clock_gate u_sideband_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (sideband_clk)
  );

  always_ff @(posedge sideband_clk) begin
    token <= row_token;
    expert <= row_expert;
    beat_gate <= row_gate;
    last <= row_end;
  end

  // The partitions leave reset one cycle after this stage, through the spine's part_rst_n register, so a
  // beat is taken only once they can take its data too.
  logic partitions_ready;

  always_ff @(posedge clk) begin
    partitions_ready <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= row_valid && partitions_ready;
    end
  end

  // per expert state
  logic [EXPERTS-1:0][1:0] ends;
  logic [EXPERTS-1:0] seen;
  logic [EXPERTS-1:0][TOKEN_W-1:0] previous;

  // checks, in order
  logic full;
  logic ahead;
  logic order;
  logic [EXPERTS-1:0] target;

  always_comb begin
    full = count[expert] == (ENTRY_W + 1)'(KEY_DEPTH);
    ahead = ends[expert] == 2'd2 || (ends[expert] == 2'd1 && finished[expert]);
    order = seen[expert] && token <= previous[expert];
    error_full = beat_valid && full;
    error_ahead = beat_valid && !full && ahead;
    error_order = beat_valid && !full && !ahead && order;
    store = beat_valid && !full && !ahead && !order;
    target = EXPERTS'(1) << expert;
    drop = (error_ahead || error_order) ? target : '0;
    error_expert = (error_full || error_ahead || error_order) ? target : '0;
  end

  always_ff @(posedge clk) begin
    slot <= {expert, write_entry[expert]};
    for (int e = 0; e < EXPERTS; e++) begin
      if (store && target[e]) begin
        previous[e] <= token;
      end
    end
  end

  assign store_expert = expert;
  assign store_token = token;
  assign store_end = last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ends <= '0;
      seen <= '0;
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= store;
      for (int e = 0; e < EXPERTS; e++) begin
        if (store && target[e]) begin
          seen[e] <= !last;
        end
        if (store && target[e] && last && !(pop[e] && pop_end)) begin
          ends[e] <= ends[e] + 1'b1;
        end else if (pop[e] && pop_end && !(store && target[e] && last)) begin
          ends[e] <= ends[e] - 1'b1;
        end
      end
    end
  end

endmodule
