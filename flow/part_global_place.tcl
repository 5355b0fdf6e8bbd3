source flow/part_common.tcl

read_libraries
read_db $out/floorplan.odb
read_constraints $env(PART_SDC)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every port gets a buffer beside its pin, so the top sees one small load and one known drive whatever lies behind it.
buffer_ports

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_stage global_place

# scan chains by location
source flow/part_scan_stitch.tcl

# size and buffer for slew, load and long wires
repair_design
estimate_parasitics -placement
report_stage repaired

check_constraints global_place

# congestion estimate
global_route -verbose -congestion_report_file $out/global_place.congestion.rpt -allow_congestion
write_stage global_place
