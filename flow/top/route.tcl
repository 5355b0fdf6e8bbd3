source flow/top/common.tcl

read_corner_libraries
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# The partitions' data pins are reached on M5 from the port buffers below them. A way down from M6 puts a via
# on the pin whose enclosure breaks the spacing to the partition's own wires beside it.
set pin_nets {}
foreach part [get_cells -filter "ref_name == cmb_part"] {
  foreach pin [get_pins -of_objects $part -filter "direction != internal"] {
    if {[regexp {^(row_data|sum_data)\[} [get_property $pin lib_pin_name]]} { lappend pin_nets [get_nets -of_objects $pin] }
  }
}
set_net_routing -layers $edge_pin_nets_layers $pin_nets

# global route, which must leave no overflow
global_route -congestion_report_file $out/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# repair on the router's wires
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $out/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_repaired

# detailed route
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $out/route.drc.rpt -verbose 1
check_antennas -report_file $out/route.antenna.rpt

# Every free site is filled, so the rows keep their wells and rails whole.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage route
