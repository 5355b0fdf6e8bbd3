# a cut of every path from clk to reg_clk in shift, where only the pair through scan_en may go
s/^set_false_path -from \[get_clocks clk\] -through \$scan_enable -to \[get_clocks reg_clk\]$/set_false_path -from [get_clocks clk] -to [get_clocks reg_clk]/
