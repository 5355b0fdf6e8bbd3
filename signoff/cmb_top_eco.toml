include = ["signoff/cmb_top.limits.toml", "signoff/cmb_top.shared.toml"]
design = "designs/cmb_top_eco.json"
patience = 3

[files]
synth = "build/cmb_top_eco/synth/cmb_top.v"
def = "build/cmb_top_eco/final/cmb_top.def"
gds = "build/cmb_top_eco/final/cmb_top.gds"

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

# The ECO starts from the base revision's routed top and is made in metal and vias alone: the patch takes spare
# cells of the base, so every cell and fill cell stays as it is and the clock tree keeps every sink.
[frozen]
start = "build/cmb_top/final/cmb_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "netlist and logic are left out because the patch rewires pins of existing cells and spares; M1 to M7 and their vias are left out because every net whose pins change is routed afresh, and such nets of the base ran on every layer up to M7."

# a pass of R rows takes R cycles
[[goal]]
figure = "bench_pass_overhead_cycles"
max = 0

# top cells added or moved by the ECO
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 250

# register port accesses held through a core reset, started just after rst_n falls, in flight when it falls and in
# the first reg_clk cycle after it, and a write held through a register port reset, built from the patched copy of the tests, whose package holds this revision's ID
[[extra_bench]]
top = "cmb_reg_reset_tb"
files = ["build/eco/src/tests/bench/cmb_tb_pkg.sv", "build/eco/src/tests/extra/cmb_reg_reset_tb.sv"]
plusargs = ["+test=held", "+test=first_write", "+test=first_read", "+test=after_fall", "+test=in_flight", "+test=port_fall"]

# cancellations that end just above and just below 2^-126, at every adder of every column, built from the patched
# copy of the tests
[[extra_bench]]
top = "cmb_segments_tb"
files = ["build/eco/src/tests/bench/cmb_tb_pkg.sv", "build/eco/src/tests/extra/cmb_segments_tb.sv"]
plusargs = ["+test=bottom"]
