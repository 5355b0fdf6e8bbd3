# one flop loses its scan input, which breaks its chain
0,/( [^ ]* SI )/s/( [^ ]* SI )//
