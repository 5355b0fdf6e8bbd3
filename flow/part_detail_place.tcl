source flow/part_common.tcl

read_libraries
read_db $out/global_place.odb
read_constraints $env(PART_SDC)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
report_utilization

write_stage detail_place
write_verilog $out/detail_place.v
