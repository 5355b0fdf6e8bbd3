module cmb_part_multiplier
  import cmb_part_pkg::*;
(
  input  logic [15:0] element,
  input  logic [15:0] gate,
  output logic [27:0] product
);

  logic [7:0] element_exponent;
  logic [7:0] gate_exponent;
  logic element_zero;
  logic element_infinity;
  logic element_nan;
  logic gate_zero;
  logic gate_infinity;
  logic gate_nan;
  logic product_sign;
  logic [1:0] product_class;
  logic [15:0] significand;
  logic [9:0] exponent;
  logic [9:0] exponent_carried;
  logic [9:0] normalized_exponent;
  logic [14:0] normalized_fraction;

  // operand classes
  assign element_exponent = element[14:7];
  assign gate_exponent = gate[14:7];
  assign element_zero = element_exponent == 8'h00;
  assign element_infinity = element_exponent == 8'hff && element[6:0] == 7'd0;
  assign element_nan = element_exponent == 8'hff && element[6:0] != 7'd0;
  assign gate_zero = gate_exponent == 8'h00;
  assign gate_infinity = gate_exponent == 8'hff && gate[6:0] == 7'd0;
  assign gate_nan = gate_exponent == 8'hff && gate[6:0] != 7'd0;

  always_comb begin
    if (element_nan || gate_nan || (element_infinity && gate_zero) || (gate_infinity && element_zero)) begin
      product_class = CLASS_NAN;
    end else if (element_infinity || gate_infinity) begin
      product_class = CLASS_INFINITY;
    end else if (element_zero || gate_zero) begin
      product_class = CLASS_ZERO;
    end else begin
      product_class = CLASS_FINITE;
    end
  end

  assign product_sign = element[15] ^ gate[15];

  // exact significand product
  assign significand = {1'b1, element[6:0]} * {1'b1, gate[6:0]};

  // both exponents are formed early so that the late top bit only selects
  assign exponent = {2'b00, element_exponent} + {2'b00, gate_exponent} - 10'd127;
  assign exponent_carried = {2'b00, element_exponent} + {2'b00, gate_exponent} - 10'd126;
  assign normalized_exponent = significand[15] ? exponent_carried : exponent;
  assign normalized_fraction = significand[15] ? significand[14:0] : {significand[13:0], 1'b0};

  assign product = {product_class, product_sign, normalized_exponent, normalized_fraction};

endmodule
