source flow/eco/common.tcl

# The metal-only revision ends at its routed stage, the one with new cells at its repair.
set from [expr {[info exists env(ECO_FINAL_FROM)] ? $env(ECO_FINAL_FROM) : "repaired"}]
read_corner_libraries
read_db $out/$from.odb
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
report_clock_latency -corner SS -digits 1 > $out/final.clock.txt
report_clock_latency -corner FF -digits 1 >> $out/final.clock.txt
source flow/top/interface.tcl
report_spread final
foreach corner {SS FF} {
  report_checks -path_delay max -corner $corner -format end -digits 1 > $out/final.$corner.txt
  report_checks -path_delay min -corner $corner -format end -digits 1 >> $out/final.$corner.txt
}

# the patch's own paths, in functional mode and then with the scan links
set names [patch_cells ${from}_cells]
set pins [get_pins -of_objects [get_cells $names]]
set report $out/final.patch.txt
report_checks -through $pins -path_delay max -corner SS -format full_clock_expanded -digits 1 > $report
report_checks -through $pins -path_delay min -corner FF -format full_clock_expanded -digits 1 >> $report
set summary [format "functional: patch setup %.1f ps at SS, patch hold %.1f ps at FF, merge loop %.1f ps" \
  [patch_slack $names max SS] [patch_slack $names min FF] [loop_slack]]
free_scan_enable
report_checks -through $pins -path_delay min -corner FF -digits 1 >> $report
append summary [format "\nwith scan links: patch setup %.1f ps at SS, patch hold %.1f ps at FF" \
  [patch_slack $names max SS] [patch_slack $names min FF]]
set channel [open $out/final.patch.summary.txt w]
puts $channel $summary
close $channel
puts $summary
