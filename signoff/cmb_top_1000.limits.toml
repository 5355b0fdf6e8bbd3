kind = "block"
kit = "asap7"
cells = 28000

[timing]
max_delay_ns = 1.0

# core clock of the 1 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# row beats and sideband from the network interface
[[timing.port]]
name = ["row_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["sum_ready"]
modes = ["func"]
input_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"

# sum beats to the network interface
[[timing.port]]
name = ["sum_valid", "sum_data", "sum_token", "sum_end"]
modes = ["func"]
output_ns = [0.0, 0.47]
load_ff = 4

# credit returns to the expert engines
[[timing.port]]
name = ["credit_return"]
modes = ["func"]
output_ns = [0.0, 0.64]
load_ff = 8

# register port on reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 4

# other ports, and every port in shift
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained workload of the testbench
[[goal]]
figure = "bench_pass_overhead_cycles"
max = 8

# the grade adds no cycle: latency stays that of the 850 MHz grade
[[goal]]
figure = "bench_latency_cycles"
max = 13

# outline fixed at RTL freeze: 381.888 x 152.820 um, 2.5:1, partitions at 53 % utilization
[[goal]]
figure = "die_area_um2"
max = 58361

# power on the testbench's workload at 1.000 ns, after the register files' clocks are gated
[[goal]]
figure = "power_mw"
max = 125
