source flow/top/common.tcl

read_libraries
read_db $out/floorplan.odb
read_sdc $env(TOP_SDC)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every port gets its own buffer, which placement draws into the strip beside its pin.
buffer_ports

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_stage global_place
write_stage global_place
