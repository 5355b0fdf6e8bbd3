source flow/top/common.tcl

read_libraries
read_db $out/spares.odb
read_sdc $env(TOP_SDC)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# scan chains by location
source flow/top/scan_chains.tcl
estimate_parasitics -placement

# Scan paths are repaired along with the functional ones, and scan_en gets its buffer tree.
free_scan_enable

# size and buffer for slew, load and long wires
repair_design
estimate_parasitics -placement

# The slew buffers of repair_design can land on the merge's pop nets to the read pointers, so setup is repaired
# once more on the ideal clock.
repair_timing -setup
estimate_parasitics -placement
report_stage repaired

# congestion estimate
global_route -congestion_report_file $out/global_place.congestion.rpt -allow_congestion -verbose
write_stage repaired
