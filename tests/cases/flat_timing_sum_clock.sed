# the sum_valid pipeline registers take the clock straight from the port, ahead of the tree
/u_pop\.stage_valid\[/s/\.CLK([^)]*)/.CLK(clk)/
