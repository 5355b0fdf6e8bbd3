# clock
create_clock -name clk -period 1176 [get_ports clk]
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

# reset from a top register
set_input_delay {*}$outside -max 300 [get_ports part_rst_n]
set_input_delay {*}$outside -min 0 [get_ports part_rst_n]

# write and read commands from the spine registers
set command_inputs [get_ports {wr_gate* wr_valid wr_slot* rd_valid rd_slot* rd_close}]
set_input_delay {*}$outside -max 250 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs

# row beats from the network interface
set_input_delay {*}$outside -max 700 [get_ports row_valid]
set_input_delay {*}$outside -min 0 [get_ports row_valid]
set_input_delay {*}$outside -max 600 [get_ports row_data*]
set_input_delay {*}$outside -min 0 [get_ports row_data*]

# sums to the network interface
set_output_delay {*}$outside -max 550 [get_ports sum_data*]
set_output_delay {*}$outside -min 0 [get_ports sum_data*]

# scan ports at the shift budget share of this period
set_input_delay {*}$outside -max 470.4 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 470.4 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
