module cmb_part_add_align
  import cmb_part_pkg::*;
#(
  parameter int EXACT_BITS = 24
) (
  input  logic                       pair,
  input  logic [31:0]                partner,
  input  logic [31:0]                element,
  output logic [23:24-EXACT_BITS]    big_significand,
  output logic [26:0]                small_aligned,
  output logic [7:0]                 big_exponent,
  output logic                       sign,
  output logic                       subtract,
  output logic                       nan,
  output logic                       infinity,
  output logic                       zero_sign
);

  logic [31:0] a;
  logic [31:0] b;
  logic a_special;
  logic b_special;
  logic a_infinity;
  logic b_infinity;
  logic a_nan;
  logic b_nan;
  logic swap;
  logic [7:0] difference_ab;
  logic [7:0] difference_ba;
  logic [7:0] difference;
  logic [4:0] shift;
  logic [23:0] small_significand;
  logic [23:0] sticky_mask;
  logic [25:0] small_shifted;
  logic sticky;

  // an element without a partner is added to -0, which returns it unchanged
  assign a = pair ? partner : FP32_NEGATIVE_ZERO;
  assign b = element;

  // special operands
  assign a_special = a[30:23] == 8'hff;
  assign b_special = b[30:23] == 8'hff;
  assign a_infinity = a_special && a[22:0] == 23'd0;
  assign b_infinity = b_special && b[22:0] == 23'd0;
  assign a_nan = a_special && a[22:0] != 23'd0;
  assign b_nan = b_special && b[22:0] != 23'd0;

  assign subtract = a[31] ^ b[31];
  assign nan = a_nan || b_nan || (a_infinity && b_infinity && subtract);
  assign infinity = a_infinity || b_infinity;
  assign zero_sign = a[31] && b[31];

  // order by magnitude, so that a difference is never negative; the pair
  // flag only picks between two compares, to keep it off the long path
  assign swap = pair ? b[30:0] > partner[30:0] : b[30:0] != 31'd0;
  assign sign = swap ? b[31] : a[31];
  assign big_exponent = swap ? b[30:23] : a[30:23];
  assign big_significand = swap ? {b[30:23] != 8'h00, b[22:24-EXACT_BITS]} : {a[30:23] != 8'h00, a[22:24-EXACT_BITS]};
  assign small_significand = swap ? {a[30:23] != 8'h00, a[22:0]} : {b[30:23] != 8'h00, b[22:0]};

  // alignment with guard, round and sticky
  assign difference_ab = a[30:23] - b[30:23];
  assign difference_ba = b[30:23] - a[30:23];
  assign difference = swap ? difference_ba : difference_ab;
  assign shift = difference[7:5] != 3'd0 ? 5'd31 : difference[4:0];
  assign small_shifted = {small_significand, 2'b00} >> shift;

  // bit i of the small significand falls below the round bit once the shift exceeds i + 2
  for (genvar i = 0; i < 24; i++) begin : g_sticky
    assign sticky_mask[i] = shift > 5'(i + 2);
  end

  assign sticky = (small_significand & sticky_mask) != 24'd0;
  assign small_aligned = {small_shifted, sticky};

endmodule
