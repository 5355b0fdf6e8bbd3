# the first scan flop in the netlist loses its link from the flop before it
0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
