module cmb_part_accumulator (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  hold_load,
  input  logic [2:0]  pair,
  input  logic [2:0]  align_load,
  input  logic [2:0]  result_load,
  input  logic [31:0] element,
  output logic [31:0] total
);

  logic [31:0] pair_sum;
  logic [31:0] quad_sum;

  // products carry 16 significant bits, so the first level holds fewer
  cmb_part_level #(
    .EXACT_BITS (16)
  ) u_level1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .hold_load   (hold_load[0]),
    .pair        (pair[0]),
    .align_load  (align_load[0]),
    .result_load (result_load[0]),
    .element     (element),
    .sum         (pair_sum)
  );

  cmb_part_level u_level2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .hold_load   (hold_load[1]),
    .pair        (pair[1]),
    .align_load  (align_load[1]),
    .result_load (result_load[1]),
    .element     (pair_sum),
    .sum         (quad_sum)
  );

  cmb_part_level u_level3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .hold_load   (hold_load[2]),
    .pair        (pair[2]),
    .align_load  (align_load[2]),
    .result_load (result_load[2]),
    .element     (quad_sum),
    .sum         (total)
  );

endmodule
