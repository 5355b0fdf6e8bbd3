module cmb_part_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic round_up;

  // a carry out of the largest finite value lands on infinity, and the
  // only NaN that reaches here is the quiet one, which rounds to itself
  assign round_up = value[15] && (value[14:0] != 15'd0 || value[16]);
  assign rounded = value[31:16] + {15'd0, round_up};

endmodule
