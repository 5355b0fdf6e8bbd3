include = ["signoff/cmb_top.limits.toml", "signoff/cmb_top.shared.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/cmb_top/synth/cmb_top.v"
def = "build/cmb_top/final/cmb_top.def"
gds = "build/cmb_top/final/cmb_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmb_top.func.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/cmb_top.shift.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "cmb_part"
lef = "build/cmb_part/views/cmb_part.lef"
gds = "build/cmb_part/final/cmb_part.gds"
lib = { slow = "build/cmb_part/views/cmb_part_SS.lib", typical = "build/cmb_part/views/cmb_part_TT.lib", fast = "build/cmb_part/views/cmb_part_FF.lib" }
# the partition of this grade is its 850 MHz run, which the run of the 1 GHz grade beside it would otherwise hide
report = "build/signoff/cmb_part/report.json"

# AHEAD rule in the marker and done states and at a row_end pop
[[extra_bench]]
top = "cmb_ahead_tb"
files = ["tests/bench/cmb_tb_pkg.sv", "tests/extra/cmb_ahead_tb.sv"]
plusargs = ["+test=marker", "+test=end_pop"]

# register port accesses held through a core reset, started just after rst_n falls, in flight when it falls and in
# the first reg_clk cycle after it, and a write held through a register port reset
[[extra_bench]]
top = "cmb_reg_reset_tb"
files = ["tests/bench/cmb_tb_pkg.sv", "tests/extra/cmb_reg_reset_tb.sv"]
plusargs = ["+test=held", "+test=first_write", "+test=first_read", "+test=after_fall", "+test=in_flight", "+test=port_fall"]

# cancellations that end just above and just below 2^-126, at every adder of every column
[[extra_bench]]
top = "cmb_segments_tb"
files = ["tests/bench/cmb_tb_pkg.sv", "tests/extra/cmb_segments_tb.sv"]
plusargs = ["+test=bottom"]
