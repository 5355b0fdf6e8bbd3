source flow/part_common.tcl

read_corner_libraries
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints $env(PART_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $out/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# repair on the router's wires, shift paths included as at the tree
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.4 * $env(CORE_PERIOD_PS)}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set drivers_before [register_file_drivers [ord::get_db_block]]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
check_register_file_drivers $drivers_before
global_route -congestion_report_file $out/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_repaired

# detailed route
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer \
  -output_drc $out/route.drc.rpt -verbose 1
check_antennas -report_file $out/route.antenna.rpt

# fill every free site; the fillers carry the rails only
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage route
