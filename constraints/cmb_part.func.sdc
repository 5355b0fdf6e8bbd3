# clock
# The core period is that of the speed grade (1176 ps at 850 MHz, 1000 ps at 1 GHz), which each sign-off mode
# and the flow set. Both grades time the same layout.
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has a typical view only, so its own delays get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# scan is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets in ps from the partitions' mean clock arrival, the same at both grades. They cover the arrivals
# that flat timing measured at the partitions' pins on the routed top, hold buffers included.
set budget {part_rst_n 300 command 250 row_valid 750 row_data 780 sum_data 630}

# reset from a top register
set_input_delay {*}$outside -max [dict get $budget part_rst_n] [get_ports part_rst_n]
set_input_delay {*}$outside -min 0 [get_ports part_rst_n]

# write and read commands from the spine registers
set command_inputs [get_ports {wr_gate* wr_valid wr_slot* rd_valid rd_slot* rd_close}]
set_input_delay {*}$outside -max [dict get $budget command] $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs

# row beats from the network interface
set_input_delay {*}$outside -max [dict get $budget row_valid] [get_ports row_valid]
set_input_delay {*}$outside -min 0 [get_ports row_valid]
set_input_delay {*}$outside -max [dict get $budget row_data] [get_ports row_data*]
set_input_delay {*}$outside -min 0 [get_ports row_data*]

# sums to the network interface
set_output_delay {*}$outside -max [dict get $budget sum_data] [get_ports sum_data*]
set_output_delay {*}$outside -min 0 [get_ports sum_data*]

# scan ports at the shift budget share of this period
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
