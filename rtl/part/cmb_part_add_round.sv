module cmb_part_add_round
  import cmb_part_pkg::*;
(
  input  logic [23:0] big_significand,
  input  logic [26:0] small_aligned,
  input  logic [7:0]  big_exponent,
  input  logic        sign,
  input  logic        subtract,
  input  logic        nan,
  input  logic        infinity,
  input  logic        zero_sign,
  output logic [31:0] sum
);

  logic [27:0] big_wide;
  logic [27:0] small_wide;
  logic [27:0] total;
  logic [22:0] kept;
  logic guard;
  logic sticky;
  logic [8:0] round_exponent;
  logic round_up;
  logic [22:0] rounded;
  logic round_carry;
  logic [8:0] rounded_exponent;
  logic [4:0] leading_zeros;
  logic [22:0] normalized;
  logic [8:0] cancel_exponent;
  logic cancel;

  assign big_wide = {1'b0, big_significand, 3'b000};
  assign small_wide = {1'b0, small_aligned};
  assign total = subtract ? big_wide - small_wide : big_wide + small_wide;

  // at most one bit of normalization, then round to nearest even; the
  // leading one is dropped, so a carry out of the fraction moves the exponent
  always_comb begin
    if (total[27]) begin
      kept = total[26:4];
      guard = total[3];
      sticky = total[2:0] != 3'd0;
      round_exponent = {1'b0, big_exponent} + 9'd1;
    end else if (total[26]) begin
      kept = total[25:3];
      guard = total[2];
      sticky = total[1:0] != 2'd0;
      round_exponent = {1'b0, big_exponent};
    end else begin
      kept = total[24:2];
      guard = total[1];
      sticky = total[0];
      round_exponent = {1'b0, big_exponent} - 9'd1;
    end
  end

  assign round_up = guard && (sticky || kept[0]);
  assign {round_carry, rounded} = {1'b0, kept} + {23'd0, round_up};
  assign rounded_exponent = round_exponent + {8'd0, round_carry};

  // a cancellation of two bits or more leaves an exact result
  assign cancel = total[27:25] == 3'b000;

  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i < 27; i++) begin
      if (total[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  assign normalized = 23'((total[26:0] << leading_zeros) >> 3);
  assign cancel_exponent = {1'b0, big_exponent} - {4'd0, leading_zeros};

  always_comb begin
    if (nan) begin
      sum = FP32_QUIET_NAN;
    end else if (infinity) begin
      sum = {sign, 8'hff, 23'd0};
    end else if (total == 28'd0) begin
      sum = {zero_sign, 31'd0};
    end else if (cancel) begin
      if (cancel_exponent[8] || cancel_exponent == 9'd0) begin
        sum = {sign, 31'd0};
      end else begin
        sum = {sign, cancel_exponent[7:0], normalized};
      end
    end else if (rounded_exponent >= 9'd255) begin
      sum = {sign, 8'hff, 23'd0};
    end else if (rounded_exponent == 9'd0) begin
      sum = {sign, 31'd0};
    end else begin
      sum = {sign, rounded_exponent[7:0], rounded};
    end
  end

endmodule
