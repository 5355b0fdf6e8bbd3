# One exclusive-or of the placed netlist becomes its complement: the equivalence check must find the difference.
0,/XOR2x2_ASAP7_75t_R/s//XNOR2x2_ASAP7_75t_R/
