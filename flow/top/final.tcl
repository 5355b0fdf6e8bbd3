source flow/top/common.tcl

read_corner_libraries
read_db $out/eco.odb
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]

# The database and DEF are written before extraction, which drops the router's patches.
file mkdir $out/final
write_db $out/final/$design.odb
write_def $out/final/$design.def
write_verilog $out/final/$design.v
write_db $out/final.odb

# timing on extracted wires
source flow/extraction.tcl
extract_for_timing $out/final.spef {SS FF}
report_stage final
puts [format "final: merge loop setup %.1f ps at SS" [loop_slack]]
report_clock_latency -corner SS -digits 1 > $out/final.clock.txt
report_clock_latency -corner FF -digits 1 >> $out/final.clock.txt
source flow/top/interface.tcl
report_spread final
foreach corner {SS FF} {
  report_checks -path_delay max -corner $corner -format end -digits 1 > $out/final.$corner.txt
  report_checks -path_delay min -corner $corner -format end -digits 1 >> $out/final.$corner.txt
}
