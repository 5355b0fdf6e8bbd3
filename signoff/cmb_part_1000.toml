include = "signoff/cmb_part_1000.limits.toml"
design = "designs/cmb_part_1000.json"

[files]
synth = "build/cmb_part/synth/cmb_part.v"
def = "build/cmb_part/final/cmb_part.def"
gds = "build/cmb_part/final/cmb_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmb_part.func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/cmb_part.shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# reset from a top register
[[timing.port]]
name = ["part_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.3]

# commands from the top's spine registers right above the partition
[[timing.port]]
name = ["wr_gate", "wr_valid", "wr_slot", "rd_valid", "rd_slot", "rd_close"]
modes = ["func"]
input_ns = [0.0, 0.25]

# Row beats from the top's south ports, row_valid fanned out across the die, and sums to the same ports. The
# budgets cover the arrivals that flat timing measured at the partitions' pins on the routed top.
[[timing.port]]
name = ["row_valid"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["row_data"]
modes = ["func"]
input_ns = [0.0, 0.78]

[[timing.port]]
name = ["sum_data"]
modes = ["func"]
output_ns = [0.0, 0.63]

# scan ports in both modes, and every port in shift
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched by location after placement"

# cancellations that end just above and just below 2^-126, at every adder of every column, through the top's RTL
# as the testbench is run
[[extra_bench]]
top = "cmb_segments_tb"
files = ["rtl/cmb_sync.sv", "rtl/top/cmb_reg_port.sv", "rtl/top/cmb_core_regs.sv", "rtl/top/cmb_credit.sv",
  "rtl/top/cmb_input.sv", "rtl/top/cmb_key_store.sv", "rtl/top/cmb_merge.sv", "rtl/top/cmb_merge_compare.sv",
  "rtl/top/cmb_pass.sv", "rtl/top/cmb_pop.sv", "rtl/top/cmb_top.sv", "tests/bench/cmb_tb_pkg.sv",
  "tests/extra/cmb_segments_tb.sv"]
plusargs = ["+test=bottom"]
