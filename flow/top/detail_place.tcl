source flow/top/common.tcl

read_libraries
read_db $out/repaired.odb
read_sdc $env(TOP_SDC)
set_wire_values

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage detail_place
puts [format "detail_place: merge loop setup %.1f ps" [loop_slack default]]
write_stage detail_place
