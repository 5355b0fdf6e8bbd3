s/if (cancel_exponent\[8\] || cancel_exponent == 9'd0) begin/if (cancel_exponent[8]) begin/
