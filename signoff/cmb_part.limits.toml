kind = "block"
kit = "asap7"
cells = 44000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.2

# outline fixed at RTL freeze: 40.176 x 137.7 um at 53 % utilization
[[goal]]
figure = "die_area_um2"
max = 5533

# power on the testbench's workload at 1.176 ns, after the register files' clocks are gated
[[goal]]
figure = "power_mw"
max = 13.3
