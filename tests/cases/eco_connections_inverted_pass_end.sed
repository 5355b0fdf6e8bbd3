# the kept pass_end driven through one more inverter, so that it holds the complement of the pass end, which the
# connection generator must refuse to move
s/\.Y(pass_end));/.Y(pass_end_complement));\n INVx1_ASAP7_75t_R case_inverter (.A(pass_end_complement),\n    .Y(pass_end));/
