source flow/top/common.tcl

read_libraries
read_db $out/global_place.odb
read_sdc $env(TOP_SDC)
set_wire_values

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage detail_place
write_stage detail_place
