// Functionally neutral stand-in for the merge patch: two inverters in series in front of one leaf register's
// D input, and a flop that samples the same input and drives only its scan link.
module cmb_eco_patch (clk, leaf_next, leaf_d);
  input clk;
  input leaf_next;
  output leaf_d;
  wire leaf_next_n;
  wire sample_n;

  INVx1_ASAP7_75t_R inverter_first (.A(leaf_next), .Y(leaf_next_n));
  INVx1_ASAP7_75t_R inverter_second (.A(leaf_next_n), .Y(leaf_d));
  DFFHQNx1_ASAP7_75t_R leaf_sample (.CLK(clk), .D(leaf_next), .QN(sample_n));
endmodule
