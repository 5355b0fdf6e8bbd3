# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports credit_return*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# clock crossings
# The clocks stay asynchronous in shift, where no chain crosses between them. Functional crossings keep the
# same one-period bound as in functional mode, so a shift pattern cannot catch a longer one.
# That period is the speed grade's, set by each sign-off mode and by the flow.
set core_period $::env(CORE_PERIOD_PS)
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, since the synchronizer absorbs any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# resets
# Both resets are asynchronous at the pin and act through their synchronizers. Each pin also stops the start of a
# core register transfer at once, through the register port's request toggle, because each synchronized view
# comes two to three reg_clk edges late. The bound keeps each of these wires within one core
# period, and hold is meaningless for an input with no clock.
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
# reg_rst_n also forces reg_ack and reg_rdata low through a gate while it is held, which is at least four reg_clk
# periods. The pin has no clock, so no output budget applies to that gate, and only these port-to-port paths are cut.
set_false_path -from [get_ports reg_rst_n] -to [get_ports {reg_ack reg_rdata*}]

# core ports at 40 % of the shift period
set core_inputs [get_ports {row_valid row_data* row_token* row_expert* row_gate* row_end sum_ready}]
set core_outputs [get_ports {sum_valid sum_data* sum_token* sum_end credit_return*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan enable
# scan_en is timed like the other ports, so that its switch between shift and capture is checked at every flop and
# clock gate. The tester switches it against the shift clock of each chain, so the registers of each clock take it
# against their own clock. The paths that pair its delay on one clock with registers on the other are not paths
# of the tester's, so those two pairs alone are cut.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core -max 4000 $scan_enable
set_input_delay {*}$core -min 0 $scan_enable
set_input_delay {*}$register -max 4000 $scan_enable -add_delay
set_input_delay {*}$register -min 0 $scan_enable -add_delay
set_false_path -from [get_clocks clk] -through $scan_enable -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through $scan_enable -to [get_clocks clk]

# scan chains, the last on reg_clk
set register_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max 4000 [get_ports "scan_in\[$register_chain\]"]
set_input_delay {*}$register -min 0 [get_ports "scan_in\[$register_chain\]"]
set_output_delay {*}$register -max 4000 [get_ports "scan_out\[$register_chain\]"]
set_output_delay {*}$register -min 0 [get_ports "scan_out\[$register_chain\]"]
