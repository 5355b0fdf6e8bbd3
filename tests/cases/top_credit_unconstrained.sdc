# the functional constraints with the credit outputs left without a budget
source constraints/cmb_top.func.sdc
unset_output_delay -clock clk [get_ports credit_return*]
