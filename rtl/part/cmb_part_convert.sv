module cmb_part_convert
  import cmb_part_pkg::*;
(
  input  logic [27:0] product,
  output logic [31:0] value
);

  logic [1:0] product_class;
  logic sign;
  logic [9:0] exponent;
  logic [14:0] fraction;
  logic overflow;
  logic underflow;

  assign product_class = product[27:26];
  assign sign = product[25];
  assign exponent = product[24:15];
  assign fraction = product[14:0];

  // range of the signed exponent
  assign overflow = !exponent[9] && (exponent[8] || exponent[7:0] == 8'hff);
  assign underflow = exponent[9] || exponent == 10'd0;

  always_comb begin
    case (product_class)
      CLASS_NAN: value = FP32_QUIET_NAN;
      CLASS_INFINITY: value = {sign, 8'hff, 23'd0};
      CLASS_ZERO: value = {sign, 31'd0};
      default: begin
        if (overflow) begin
          value = {sign, 8'hff, 23'd0};
        end else if (underflow) begin
          value = {sign, 31'd0};
        end else begin
          value = {sign, exponent[7:0], fraction, 8'd0};
        end
      end
    endcase
  end

endmodule
