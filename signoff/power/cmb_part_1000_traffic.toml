# Traffic window of the testbench's workload on the base RTL at 1.0 ns, as make power-window measures it:
# from the rising edge that raises rd_valid at the partitions (432.501 ns) to the edge that takes the last sum
# beat (1910.501 ns). The window opens a quarter period before the first edge and closes three quarters of a
# period after the last, so that it holds exactly 1479 cycles and no clock edge lies on a bound.
include = "signoff/cmb_part_1000.toml"

[power]
from_ns = 432.251
to_ns = 1911.251
