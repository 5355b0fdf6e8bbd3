source flow/top/common.tcl

read_corner_libraries
read_db $out/route.odb
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]

# Hold is repaired on the extracted wires, whose clock arrivals at the partitions differ from the router's
# estimate by up to 60 ps at FF, and the design is routed again after each round.
foreach round {1 2} {
  extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  report_stage eco_round$round
  remove_fillers
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file $out/eco.congestion.rpt
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $out/eco.drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
}
check_antennas -report_file $out/eco.antenna.rpt
check_placement -verbose

write_stage eco
