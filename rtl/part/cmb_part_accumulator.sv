module cmb_part_accumulator
  import cmb_part_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  hold_load,
  input  logic [2:0]  pair,
  input  logic [2:0]  align_load,
  input  logic [2:0]  result_load,
  input  logic [31:0] element,
  output logic [31:0] total
);

  logic [31:0] level_input [3];
  logic [31:0] level_result [3];

  assign level_input[0] = element;
  assign level_input[1] = level_result[0];
  assign level_input[2] = level_result[1];
  assign total = level_result[2];

  // one adder per level of the pairwise tree
  for (genvar level = 0; level < 3; level++) begin : g_level
    logic hold_clk;
    logic [31:0] hold;
    logic [31:0] operand_a;
    logic [31:0] operand_b;

    cmb_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_load[level]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= level_input[level];
    end

    // an element without a partner is added to -0, which returns it unchanged
    assign operand_a = pair[level] ? hold : level_input[level];
    assign operand_b = pair[level] ? level_input[level] : FP32_NEGATIVE_ZERO;

    cmb_part_adder u_adder (
      .clk         (clk),
      .scan_en     (scan_en),
      .align_load  (align_load[level]),
      .result_load (result_load[level]),
      .a           (operand_a),
      .b           (operand_b),
      .sum         (level_result[level])
    );
  end

endmodule
