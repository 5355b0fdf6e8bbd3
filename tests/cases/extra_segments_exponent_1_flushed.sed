s/cancel_exponent == 9'd0) begin/cancel_exponent == 9'd1) begin/
