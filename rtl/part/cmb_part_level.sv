module cmb_part_level #(
  parameter int EXACT_BITS = 24
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        hold_load,
  input  logic        pair,
  input  logic        align_load,
  input  logic        result_load,
  input  logic [31:0] element,
  output logic [31:0] sum
);

  localparam int LOW_BITS = 24 - EXACT_BITS;

  logic hold_clk;
  logic align_clk;
  logic result_clk;
  logic [31-LOW_BITS:0] hold_q;
  logic [23:LOW_BITS] big_significand;
  logic [26:0] small_aligned;
  logic [7:0] big_exponent;
  logic sign;
  logic subtract;
  logic nan;
  logic infinity;
  logic zero_sign;
  logic [23-LOW_BITS:0] big_significand_q;
  logic [26:0] small_aligned_q;
  logic [7:0] big_exponent_q;
  logic sign_q;
  logic subtract_q;
  logic nan_q;
  logic infinity_q;
  logic zero_sign_q;
  logic [31:0] result;

  // first element of a pair
  cmb_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= element[31:LOW_BITS];
  end

  // first adder cycle
  cmb_part_add_align #(
    .EXACT_BITS (EXACT_BITS)
  ) u_align (
    .pair            (pair),
    .partner         (32'(hold_q) << LOW_BITS),
    .element         (element),
    .big_significand (big_significand),
    .small_aligned   (small_aligned),
    .big_exponent    (big_exponent),
    .sign            (sign),
    .subtract        (subtract),
    .nan             (nan),
    .infinity        (infinity),
    .zero_sign       (zero_sign)
  );

  cmb_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (align_load),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    big_significand_q <= big_significand;
    small_aligned_q <= small_aligned;
    big_exponent_q <= big_exponent;
    sign_q <= sign;
    subtract_q <= subtract;
    nan_q <= nan;
    infinity_q <= infinity;
    zero_sign_q <= zero_sign;
  end

  // second adder cycle
  cmb_part_add_round u_round (
    .big_significand (24'(big_significand_q) << LOW_BITS),
    .small_aligned   (small_aligned_q),
    .big_exponent    (big_exponent_q),
    .sign            (sign_q),
    .subtract        (subtract_q),
    .nan             (nan_q),
    .infinity        (infinity_q),
    .zero_sign       (zero_sign_q),
    .sum             (result)
  );

  cmb_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    sum <= result;
  end

endmodule
