module cmb_key_store
  import cmb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            store,
  input  logic [EXPERT_W-1:0]             store_expert,
  input  logic [TOKEN_W-1:0]              store_token,
  input  logic                            store_end,
  input  logic [EXPERTS-1:0]              pop,

  output logic [EXPERTS-1:0][ENTRY_W:0]   count,
  output logic [EXPERTS-1:0][ENTRY_W-1:0] write_entry,
  output logic [EXPERTS-1:0][ENTRY_W-1:0] read_entry,
  output logic [EXPERTS-1:0][TOKEN_W:0]   third_entry
);

  localparam logic [ENTRY_W-1:0] LAST_ENTRY = ENTRY_W'(KEY_DEPTH - 1);

  for (genvar e = 0; e < EXPERTS; e++) begin : expert
    logic write;
    logic entry_clk;
    logic [KEY_DEPTH-1:0][TOKEN_W:0] entries;
    logic [ENTRY_W-1:0] write_pointer;
    logic [ENTRY_W-1:0] read_pointer;
    logic [ENTRY_W:0] used;
    logic [ENTRY_W-1:0] third_pointer;

    assign write = store && store_expert == EXPERT_W'(e);

    cmb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // entries
    always_ff @(posedge entry_clk) begin
      for (int i = 0; i < KEY_DEPTH; i++) begin
        if (write_pointer == ENTRY_W'(i)) begin
          entries[i] <= {store_token, store_end};
        end
      end
    end

    // pointers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        used <= '0;
      end else begin
        if (write) begin
          write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
        end
        if (pop[e]) begin
          read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
        end
        if (write && !pop[e]) begin
          used <= used + 1'b1;
        end else if (pop[e] && !write) begin
          used <= used - 1'b1;
        end
      end
    end

    // prefetch of the entry after next
    always_comb begin
      if (read_pointer >= ENTRY_W'(KEY_DEPTH - 2)) begin
        third_pointer = read_pointer - ENTRY_W'(KEY_DEPTH - 2);
      end else begin
        third_pointer = read_pointer + ENTRY_W'(2);
      end
    end

    assign third_entry[e] = entries[third_pointer];
    assign write_entry[e] = write_pointer;
    assign read_entry[e] = read_pointer;
    assign count[e] = used;

    assert property (@(posedge clk) disable iff (!rst_n) write |-> used != (ENTRY_W + 1)'(KEY_DEPTH));
    assert property (@(posedge clk) disable iff (!rst_n) pop[e] |-> used != '0);
  end

endmodule
