# the first exponent register of column 0 is left out of the netlist
/^ SDFHx1_ASAP7_75t_[RLS]* \\g_accumulator\[0\]\.u_accumulator\.u_level1\.big_exponent_q\[0\]\$_DFF_P_ /,/;$/d
